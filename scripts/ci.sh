#!/usr/bin/env bash
# Runs each named make target, keeps its log and prints one line a step and a total.
set -u
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=""

for target in "$@"; do
    start=$(date +%s)
    if make --no-print-directory "$target" > "$log_dir/$target.log" 2>&1; then
        result=PASS
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
        failures="$failures $target"
    fi
    echo "$result $target ($(( $(date +%s) - start )) s)"
    if [ "$result" = FAIL ]; then
        tail -25 "$log_dir/$target.log" | sed 's/^/    /'
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] || { echo "failed:$failures"; exit 1; }
