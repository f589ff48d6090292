import re, sys, glob, os

logs = sys.argv[1] if len(sys.argv) > 1 else "build/algorithm/study/logs"
names = sys.argv[2:]

bin_line = re.compile(r"^(\S+) adapted bin ([\d.]+)-([\d.]+)(?: MHz)? spur (-?[\d.]+) dBc( \(outside band\))?")
lane_line = re.compile(r"^(\S+) adapted bin ([\d.]+)-([\d.]+) lane (\d) injected ([-+\d.]+) ([-+\d.]+) rad residual line ([-+\d.]+) ([-+\d.]+) image ([-+\d.]+) ([-+\d.]+)")
case_lane = re.compile(r"^CASE \S+ lane (\d) gain ([\d.]+) skew ([-+\d.]+) ps")


def read(name):
    path = os.path.join(logs, f"revised.{name}.log")
    text = open(path).read().splitlines()
    bins, lanes, injected = [], {}, {}
    summary = ""
    for line in text:
        m = case_lane.match(line)
        if m:
            injected[int(m.group(1))] = (float(m.group(2)), float(m.group(3)))
        m = bin_line.match(line)
        if m:
            bins.append((float(m.group(2)), float(m.group(3)), float(m.group(4)), m.group(5) is None))
        m = lane_line.match(line)
        if m:
            key = (float(m.group(2)), int(m.group(4)))
            lanes[key] = tuple(float(m.group(i)) for i in range(5, 11))
        if line.startswith("SUMMARY"):
            summary = line
    return bins, lanes, injected, summary


for name in names:
    bins, lanes, injected, summary = read(name)
    judged = [b for b in bins if b[3]]
    tone = re.search(r"tone spur (-?[\d.]+) dBc", summary)
    walk = re.search(r"walk g (\d+) c (\d+) v (\d+) w (\d+)", summary)
    if judged:
        edge = [judged[0], judged[-1]]
        worst = max(b[2] for b in judged)
        print(f"{name}: spur worst {worst:.1f} dBc, inner edge {edge[0][2]:.1f}, outer edge {edge[1][2]:.1f}")
        for k in range(4):
            rows = [lanes[(b[0], k)] for b in judged if (b[0], k) in lanes]
            if not rows:
                continue
            gain = max(max(abs(r[2]), abs(r[4])) for r in rows)
            phase = max(max(abs(r[3]), abs(r[5])) for r in rows)
            first = lanes.get((judged[0][0], k))
            last = lanes.get((judged[-1][0], k))
            g, d = injected.get(k, (1.0, 0.0))
            print(f"  lane {k} injected {g - 1:+.4f} {d:+.2f} ps: residual worst {gain:.1e} {phase:.1e} rad,"
                  f" edges {max(abs(first[2]), abs(first[4])):.1e}/{max(abs(first[3]), abs(first[5])):.1e}"
                  f" and {max(abs(last[2]), abs(last[4])):.1e}/{max(abs(last[3]), abs(last[5])):.1e}")
    elif tone:
        print(f"{name}: tone spur {tone.group(1)} dBc")
        for (f, k), r in sorted(lanes.items(), key=lambda item: item[0][1]):
            g, d = injected.get(k, (1.0, 0.0))
            print(f"  lane {k} injected {g - 1:+.4f} {d:+.2f} ps: residual {max(abs(r[2]), abs(r[4])):.1e} {max(abs(r[3]), abs(r[5])):.1e} rad")
    if walk:
        print(f"  walk g {walk.group(1)} c {walk.group(2)} v {walk.group(3)} w {walk.group(4)} LSB")
