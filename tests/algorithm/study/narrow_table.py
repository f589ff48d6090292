import os, re, sys

roots = sys.argv[1].split(",")
labels = sys.argv[2:]
detail = "--cases" in labels
labels = [l for l in labels if l != "--cases"]

groups = {
    "matched": ["matched137", "matched68"],
    "one lane": [f"lane{k}_{p}" for p in (137, 68) for k in range(4)],
    "all lanes": [f"all{p}{s}" for p in (137, 68) for s in "abc"],
    "skew tones": ["skew137l1", "skew137l2", "skew68l1", "skew68l2"],
    "on tone": [f"tone{p}p{ph}{s}" for p in (137, 68) for ph in (0, 3) for s in ("", "s")],
}
chirps = groups["matched"] + groups["one lane"] + groups["all lanes"]
summary = re.compile(r"SUMMARY \S+ spur (-?[\d.]+) dBc over \d+ bins, residual gain ([\d.]+) phase ([\d.]+) rad, "
                     r"tone spur (-?[\d.]+) dBc, walk g (\d+) c (\d+) v (\d+) w (\d+)")


def read_one(root, label, name):
    path = os.path.join(root, label, f"revised.{name}.log")
    if not os.path.exists(path):
        return None
    for line in open(path):
        m = summary.match(line)
        if m:
            spur, gain, phase, tone = (float(m.group(i)) for i in range(1, 5))
            walk = max(int(m.group(i)) for i in range(5, 9))
            level = spur if name in chirps else tone
            return dict(level=level, gain=gain, phase=phase, walk=walk)
    return None


# worst over the noise seeds that were run
def read(label, name):
    runs = [r for r in (read_one(root, label, name) for root in roots) if r]
    if not runs:
        return None
    return {key: max(r[key] for r in runs) for key in runs[0]}


results = {l: {n: read(l, n) for g in groups.values() for n in g} for l in labels}
base = labels[0]
header = ["configuration"] + [f"{g} (dBc)" for g in groups] + ["gain", "phase (rad)", "excursion (LSB)", "worst loss (dB)"]
print(" | ".join(header))
for label in labels:
    r = results[label]
    row = [label]
    for g, names in groups.items():
        values = [r[n]["level"] for n in names if r[n]]
        row.append(f"{max(values):.1f}" if len(values) == len(names) else "missing")
    done = [n for n in chirps if r[n]]
    row.append(f"{max(r[n]['gain'] for n in done):.1e}" if done else "-")
    row.append(f"{max(r[n]['phase'] for n in done):.1e}" if done else "-")
    tones = [n for n in groups["on tone"] if r[n]]
    row.append(f"{max(r[n]['walk'] for n in tones):,}" if tones else "-")
    losses = [(r[n]["level"] - results[base][n]["level"], n) for g in groups.values() for n in g
              if r[n] and results[base][n]]
    worst = max(losses) if losses else None
    row.append(f"{worst[0]:+.1f} ({worst[1]})" if worst else "-")
    print(" | ".join(row))

if detail:
    print()
    print("case | " + " | ".join(labels))
    for names in groups.values():
        for n in names:
            print(n + " | " + " | ".join(f"{results[l][n]['level']:.1f}" if results[l][n] else "-" for l in labels))
