#!/bin/sh
set -eu
simulator=$1
build=$2
cases=$3
seeds=$4
[ -n "$cases$seeds" ] || { echo "no cases" >&2; exit 1; }

failed=0

run() {
    name=$1
    ingest=$2
    dump=$3
    seed=$4
    if "$simulator" +ingest="$ingest" +dump="$dump" +seed="$seed" > "$build/$name.log" 2>&1 \
        && grep -q '^PASS' "$build/$name.log"; then
        echo "$name: $(grep '^factor:' "$build/$name.log" | cut -d ' ' -f 2-), $(grep '^FIGURE' "$build/$name.log" | cut -d ' ' -f 2-)"
    else
        echo "$name: FAIL (see $build/$name.log)"
        failed=1
    fi
}

for case in $cases; do
    dump=$build/model/$case
    rm -rf "$dump"
    python3 model/olkhon_model.py --dump "$case" --out "$dump" > /dev/null
    run "$case" "tests/cases/$case/ingest.hex" "$dump" 1
done

for seed in $seeds; do
    dump=$build/stress$seed
    rm -rf "$dump"
    echo "stress$seed: $(python3 tests/unit/factor_stress.py --seed "$seed" --out "$dump")"
    run "stress$seed" "$dump/ingest.hex" "$dump" "$seed"
done

exit $failed
