#!/usr/bin/env python3
"""Set the global route's estimate of each net against its extraction.

Reads two files written by flow/lib/net_rc.tcl, one from the global route (the platform's layer
figures) and one from the routed database with its slow-corner parasitics, joins them by net and
prints, by bands of estimated wire capacitance, the ratio of extracted to estimated wire
capacitance and of the worst load slew. It is a measurement, not a check: it fails only on input
that it cannot read, or when the two files share no net.

usage: net_rc_compare.py ESTIMATE EXTRACTED [--worst N]
"""
import statistics
import sys


def read(path):
    nets = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["net", "wire_cap_ff", "worst_load_slew_ns", "driver"]:
            sys.exit(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"{path}:{number}: cannot read '{line.rstrip()}'")
            try:
                nets[fields[0]] = (float(fields[1]), float(fields[2]), fields[3])
            except ValueError:
                sys.exit(f"{path}:{number}: cannot read '{line.rstrip()}'")
    if not nets:
        sys.exit(f"{path}: no nets")
    return nets


def main():
    args = sys.argv[1:]
    worst = 15
    if "--worst" in args:
        index = args.index("--worst")
        worst = int(args[index + 1])
        del args[index:index + 2]
    if len(args) != 2:
        sys.exit(__doc__)
    estimate, extracted = read(args[0]), read(args[1])
    common = sorted(set(estimate) & set(extracted))
    if not common:
        sys.exit("the two files share no net")
    print(f"nets: {len(estimate)} estimated, {len(extracted)} extracted, {len(common)} in both")
    bands = [(0, 10), (10, 30), (30, 60), (60, 120), (120, 1e9)]
    print("band_ff nets sum_cap_ratio median_cap_ratio median_slew_ratio p90_slew_ratio")
    for low, high in bands:
        names = [n for n in common if low <= estimate[n][0] < high]
        if not names:
            print(f"{low}-{high:g} 0")
            continue
        cap_sum = sum(extracted[n][0] for n in names) / sum(estimate[n][0] for n in names)
        cap_ratios = [extracted[n][0] / estimate[n][0] for n in names]
        slew_ratios = sorted(extracted[n][1] / estimate[n][1] for n in names if estimate[n][1] > 0)
        slew_median = statistics.median(slew_ratios) if slew_ratios else float("nan")
        slew_p90 = slew_ratios[int(0.9 * (len(slew_ratios) - 1))] if slew_ratios else float("nan")
        print(f"{low}-{high:g} {len(names)} {cap_sum:.3f} {statistics.median(cap_ratios):.3f} "
              f"{slew_median:.3f} {slew_p90:.3f}")
    print(f"worst {worst} extracted load slews:")
    print("net driver est_cap_ff ext_cap_ff est_slew_ns ext_slew_ns")
    for name in sorted(common, key=lambda n: -extracted[n][1])[:worst]:
        print(f"{name} {extracted[name][2]} {estimate[name][0]:.1f} {extracted[name][0]:.1f} "
              f"{estimate[name][1]:.3f} {extracted[name][1]:.3f}")


if __name__ == "__main__":
    main()
