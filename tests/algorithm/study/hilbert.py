import numpy as np

FS = 550.0
ZONE_BASE = 1100.0
PAIRS = {"9/16, 1/16": (9 / 16, 1 / 16), "15/32, 3/32": (15 / 32, 3 / 32), "17/32, 3/32": (17 / 32, 3 / 32)}


def gain(pair, f):
    w = 2 * np.pi * np.asarray(f) / FS
    return 2 * pair[0] * np.sin(w) + 2 * pair[1] * np.sin(3 * w)


# largest phase error left by v q + w p/2 over a band, for a skew of d_ps in the fifth zone
def corrector_residual(pair, lo, hi, d_ps=12.861, points=300):
    f = np.linspace(lo, hi, points)
    w = 2 * np.pi * f / FS
    rows = np.stack([gain(pair, f), np.sin(2 * w)], 1)
    target = np.tan(2 * np.pi * (ZONE_BASE + f) * d_ps * 1e-6)
    weight = np.ones(points) / points
    for _ in range(60):
        sol = np.linalg.lstsq(rows * np.sqrt(weight)[:, None], target * np.sqrt(weight), rcond=None)[0]
        weight *= np.abs(rows @ sol - target) + 1e-15
        weight /= weight.sum()
    return np.max(np.abs(rows @ sol - target)), sol


print("quadrature gain relative to 137.5 MHz (the phase is exactly 90 degrees for odd taps)")
freqs = (68.75, 90, 105, 120, 137.5, 155, 172.5, 190, 206.25)
print("pair         " + " ".join(f"{f:8.2f}" for f in freqs))
for name, pair in PAIRS.items():
    print(f"{name:12s} " + " ".join(f"{gain(pair, f) / gain(pair, 137.5):8.5f}" for f in freqs))

print("\nphase left after v and w, 12.861 ps (0.100 rad at 137.5 MHz), minimax over the band (rad)")
for lo, hi in ((155, 190), (90, 120), (150, 200), (137.5, 206.25), (68.75, 206.25)):
    print(f"{lo:6.2f}-{hi:6.2f} MHz " + " ".join(f"{name} {corrector_residual(pair, lo, hi)[0]:.1e}" for name, pair in PAIRS.items()))

print("\nwidths: q = rnd(a1 d1 + a3 d3, s) in 15 bits, qz = sat16(rnd(q c, 13))")
w = np.linspace(0, np.pi, 200001)
for name, (a1, a3), shift in (("9/16, 1/16", (9, 1), 2), ("15/32, 3/32", (15, 3), 3), ("17/32, 3/32", (17, 3), 3)):
    pair = PAIRS[name]
    largest_gain = np.max(gain(pair, w * FS / (2 * np.pi)))
    any_input = ((a1 + a3) * 4095 + (1 << (shift - 1))) >> shift
    sine = largest_gain * 2048 * 4
    print(f"{name:12s} |q| at most {any_input} (any input), {sine:.0f} (full-scale sine, largest gain {largest_gain:.4f}); "
          f"|qz| at most {sine * 32767 / 8192:.0f} for a full-scale sine")
print("p = x[n-2] - x[n+2] within 13 bits, |pz| at most", (4095 * 32767 + 2048) >> 12)
