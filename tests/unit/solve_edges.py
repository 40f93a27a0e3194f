#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import olkhon_model as model  # noqa: E402
from solve_stress import write_ingest, write_resolve  # noqa: E402

# Layer scales of the two re-solves. The first puts every probe just outside its layer's range,
# the second just inside, so each scale from 0 to 4 meets both edges in every lane.
SCALES = ([l % 5 for l in range(model.LAYERS)], [(l + 3) % 5 for l in range(model.LAYERS)])


# PROBES
# Subband s holds one probe a layer, in lane s mod 4, on I for s mod 8 below 4 and on Q
# otherwise, above zero in subbands 0 to 7 and below zero in 8 to 15. Layer l takes antenna
# 8 * lane + l, so every probe has a stream cycle of its own.


def probe(s, l):
    lane = s % 4
    quadrature = (s // 4) % 2 == 1
    sign = 1 if s < 8 else -1
    return 8 * lane + l, quadrature, sign


# Need of a narrowed value v, which Q takes from -Im x. The rail is that of the part itself.
def need(v, quadrature):
    return model.result_need(v, (-v if quadrature else v) in model.RAILS)


# The first narrowed value beyond the range at scale e, on the side of sign. Below zero at scale 4
# that is the rail, the only work value there whose need is 5.
def outside(e, sign, quadrature):
    v = sign * ((32767 << e) - (1 << e))
    while need(v, quadrature) <= e:
        v += sign
    return v


# With L at zero and h = +-2^14, x = z = narrow(narrow(R h, 3, 40), 15, 20) = +-R / 16. R stops one
# short of 2^23 for the rail, which the narrowing then reaches by saturation.
def edge_factor(values):
    f = model.Factor(0)
    for i in range(model.LAYERS):
        for k in range(i):
            f.l[(i, k)] = (0, 0)
        f.r[i] = min(16 * abs(values[i]), (1 << 23) - 1)
    return f


def main():
    parser = argparse.ArgumentParser(description="work values at the edges of every layer scale, in the dump layout")
    parser.add_argument("--out", required=True, help="folder for ingest.hex and resolveR/")
    args = parser.parse_args()

    channel = [[[(0, 0)] * model.LAYERS for _ in range(model.ANTENNAS)] for _ in range(model.SUBBANDS)]
    for s in range(model.SUBBANDS):
        for l in range(model.LAYERS):
            antenna, quadrature, sign = probe(s, l)
            h = [(0, 0)] * model.LAYERS
            h[l] = (0, sign << 14) if quadrature else (sign << 14, 0)
            channel[s][antenna] = h
    write_ingest(args.out, channel)

    for r, scales in enumerate(SCALES):
        factors = []
        for s in range(model.SUBBANDS):
            values = []
            for l in range(model.LAYERS):
                _, quadrature, sign = probe(s, l)
                value = outside(scales[l], sign, quadrature)
                values.append(value if r == 0 else value - sign)
            factors.append(edge_factor(values))

            # The narrowed value of each probe must be the one aimed at, with the intended need.
            for l in range(model.LAYERS):
                antenna, quadrature, _ = probe(s, l)
                _, _, _, x, _ = model.solve(factors[s], channel[s][antenna], scales)
                narrowed = -x[l][1] if quadrature else x[l][0]
                expected = scales[l] + 1 if r == 0 else scales[l]
                if narrowed != values[l] or model.x_needs(x)[l] != expected:
                    sys.exit("subband %d layer %d: value %d need %d, aimed at %d need %d" % (
                        s, l, narrowed, model.x_needs(x)[l], values[l], expected))

        saturated = write_resolve(os.path.join(args.out, "resolve%d" % r), factors, channel, scales)
        print("resolve %d: scales %s, %d antenna solves with a clipped weight" % (
            r, " ".join("%d" % e for e in scales), saturated))
    return 0


if __name__ == "__main__":
    sys.exit(main())
