import numpy as np, sys

FS = 550.0


def real_input_weights(nco, taps, lo, hi, points=400, iterations=60):
    f = np.linspace(lo, hi, points)
    w = 2 * np.pi * f / FS
    rows = np.array([[2 * np.cos(d * x) for d in taps] for x in w])
    weight = np.ones(points) / points
    for _ in range(iterations):
        sol = np.linalg.lstsq(rows * np.sqrt(weight)[:, None], np.sqrt(weight), rcond=None)[0]
        weight *= np.abs(rows @ sol - 1) + 1e-15
        weight /= weight.sum()
    w0 = 2 * np.pi * nco / FS
    return {d: (s * np.cos(w0 * d), s * np.sin(w0 * d)) for d, s in zip(taps, sol)}, np.max(np.abs(rows @ sol - 1))


def present_weights(nco):
    th = 4 * np.pi * nco / FS
    a = np.array([[2, 2, 2], [2 * np.cos(th), 2 * np.cos(2 * th), 2 * np.cos(3 * th)], [1, 4, 9]])
    h = np.linalg.solve(a, [1, 1, 0])
    return {d + 1: (h[d], 0.0) for d in range(3)}


def error_filter(y, weights, gamma):
    r = np.zeros_like(y)
    for d, (h, k) in weights.items():
        r[d:-d] += (h - 1j * k) * y[:-2 * d] + (h + 1j * k) * y[2 * d:]
    return y - gamma * r


def regressors(f_mhz, nco, samples, hilbert=(15 / 32, 3 / 32), phase=0.3):
    n = np.arange(samples)
    x = np.cos(2 * np.pi * np.asarray(f_mhz) / FS * n + phase) if np.ndim(f_mhz) else np.cos(2 * np.pi * f_mhz / FS * n + phase)
    if np.ndim(f_mhz):
        x = np.cos(2 * np.pi * np.cumsum(np.asarray(f_mhz)) / FS + phase)
    q = np.zeros(samples)
    p = np.zeros(samples)
    q[3:-3] = hilbert[0] * (x[2:-4] - x[4:-2]) + hilbert[1] * (x[:-6] - x[6:])
    p[2:-2] = x[:-4] - x[4:]
    c = np.exp(-2j * np.pi * nco / FS * n)
    return x * c, q * c, p * c / 2, n


def columns(weights, f_mhz, nco, samples, lanes, parts):
    z, qz, pz, n = regressors(f_mhz, nco, samples)
    r = z - error_filter(z, weights, 1.0)
    gamma = np.vdot(r, z).real / np.vdot(r, r).real
    cols, regs, names = [], [], []
    for k in lanes:
        mask = (n % 4) == k
        for name, sig in [(nm, sg) for nm, sg in (("g_re", z), ("g_im", 1j * z), ("v", qz), ("w", pz)) if nm in parts]:
            cols.append(error_filter(np.where(mask, sig, 0), weights, gamma)[16:-16])
            regs.append(np.where(mask, sig, 0)[16:-16])
            names.append(f"{name}{k}")
    return cols, regs, names


def hessian(weights, f_mhz, nco, samples=8192, lanes=(1, 2, 3), parts=("g_re", "g_im", "v", "w")):
    cols, regs, names = columns(weights, f_mhz, nco, samples, lanes, parts)
    a = np.array([np.concatenate([c.real, c.imag]) for c in cols]).T
    return a.T @ a / len(a), names, 0.0


# mean update when every lane follows the gradient of its own error only
def own_error_jacobian(weights, f_mhz, nco, samples=8192, lanes=(1, 2, 3), parts=("g_re", "g_im", "v", "w")):
    cols, regs, names = columns(weights, f_mhz, nco, samples, lanes, parts)
    j = np.array([[np.mean((np.conj(ri) * cj).real) for cj in cols] for ri in regs])
    return j, names


def report(label, h, names):
    ev, vec = np.linalg.eigh(h)
    weakest = vec[:, 0]
    top = np.argsort(-np.abs(weakest))[:3]
    print(f"{label}: eig/max {ev[0] / ev[-1]:.1e} {ev[1] / ev[-1]:.1e} {ev[2] / ev[-1]:.1e} weakest " +
          " ".join(f"{names[i]} {weakest[i]:+.2f}" for i in top))


if __name__ == "__main__":
    cases = [(137.5, 155, 190), (68.75, 90, 120), (137.5, 150, 195), (68.75, 85, 125)]
    for nco, lo, hi in cases:
        for taps in ((1, 2, 3), (1, 2, 5), (1, 2, 3, 5), (1, 2, 3, 5, 6, 7)):
            weights, err = real_input_weights(nco, taps, lo, hi)
            sweep = np.linspace(lo, hi, 16384)
            h, names, _ = hessian(weights, sweep, nco, samples=16384)
            ev = np.linalg.eigvalsh(h)
            j, _ = own_error_jacobian(weights, sweep, nco, samples=16384)
            own = np.linalg.eigvals(j)
            print(f"nco {nco} band {lo}-{hi} taps {taps}: reference error {err:.1e}, "
                  f"summed-error curvature min/max {ev[0] / ev[-1]:.1e}, own-error update min real part {own.real.min() / np.abs(own).max():+.1e}")
