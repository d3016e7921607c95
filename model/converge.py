#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# converge.py
# Relative residual of the workload solve by iteration
# -----------------------------------------------------------------------------

import argparse
import math

import numpy

import cluster
import fp32
import make_cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--iterations", type=int, default=200)
    parser.add_argument("--every", type=int, default=10)
    arguments = parser.parse_args()

    model = cluster.Cluster()
    make_cases.load_field(model, "r", make_cases.workload_field())
    make_cases.load_field(model, "x", make_cases.constant_field(fp32.POSITIVE_ZERO))
    ctrl = cluster.X0_ZERO | cluster.LOOPBACK | cluster.WEST_BOUNDARY | cluster.EAST_BOUNDARY
    record = model.solve(ctrl, fp32.POSITIVE_ZERO, arguments.iterations)

    g_first = fp32.to_float(record.sums[0][0])
    print(f"{'iteration':>9}  {'g':>12}  {'sqrt(g/g0)':>12}")
    for index, (g, _) in enumerate(record.sums):
        if index % arguments.every == 0 or index == len(record.sums) - 1:
            value = fp32.to_float(g)
            print(f"{index:>9}  {value:>12.5g}  {math.sqrt(value / g_first):>12.4e}")
    print(f"STATUS {record.status:#06x}  ITER {model.iterations}")

    # True residual of the final x, in float64
    b = numpy.zeros((make_cases.GRID, make_cases.GRID))
    x = numpy.zeros_like(b)
    for (column, row), bits in make_cases.workload_field().items():
        b[row, column] = fp32.to_float(bits)
    for (column, row), bits in model.grid("x").items():
        x[row, column] = fp32.to_float(bits)
    padded = numpy.pad(x, 1)
    product = 4 * x - padded[:-2, 1:-1] - padded[2:, 1:-1] - padded[1:-1, :-2] - padded[1:-1, 2:]
    print(f"true relative residual |b - A x| / |b| = {numpy.linalg.norm(b - product) / numpy.linalg.norm(b):.4e}")


if __name__ == "__main__":
    main()
