// study model of the lanes and the top's error loop with the skew weights v and w
#include <algorithm>
#include <cmath>
#include <complex>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <random>
#include <string>
#include <vector>

typedef int64_t i64;
typedef std::complex<double> cpx;
static const double PI = 3.14159265358979;
static const double FS = 550.0;
static const int RING = 64;
static const int MAXD = 11;

static i64 rnd(i64 v, int s) { return s == 0 ? v : (v + (i64(1) << (s - 1))) >> s; }
static i64 sat(i64 v, int bits) {
  i64 top = (i64(1) << (bits - 1)) - 1;
  return v > top ? top : (v < -top - 1 ? -top - 1 : v);
}
static i64 rnd_even(i64 v, int s) {
  if (s == 0) return v;
  i64 half = i64(1) << (s - 1), low = v & ((i64(1) << s) - 1);
  return (v >> s) + (low > half || (low == half && ((v >> s) & 1)));
}
static i64 shmag(i64 v, int s) { return v < 0 ? -((-v) >> s) : (v >> s); }
static i64 iabs(i64 v) { return v < 0 ? -v : v; }
static int slot(i64 g) { return int(g & (RING - 1)); }
static int sslot(i64 m) { return int(m & (4 * RING - 1)); }

enum { GI, GQ, C0I, C0Q, C1I, C1Q, VW, WW, NCOEF };
static const char *coef_name[NCOEF] = {"g_i", "g_q", "c0_i", "c0_q", "c1_i", "c1_q", "v", "w"};

struct Options {
  std::string name = "custom";
  int design = 1;
  int legacy = 0;

  // profile and lane
  double nco = 137.5;
  double rf_base = 1100.0;
  int step = 9;
  int dead_zone = 3;
  int taps = 1;
  int ref_lane = 0;
  int h1 = 9, h3 = 1, hshift = 2;
  int leak = 0;
  int leak_mask = 0xff;
  int adapt_vw = 1;
  int error_mode = 0;
  int lag = 0;
  int oracle = 0;

  // reference: 0 unit at DC and image, 1 real-input form over a band, 2 symmetric over a band, 3 given
  int weights = 0;
  double band_lo = 0, band_hi = 0, guard = 0;
  std::string dset = "123";
  double given_h[MAXD + 1] = {0}, given_k[MAXD + 1] = {0};

  // common gain of the reference: 0 off, 1 applied to r, 2 folded into the weights
  int gamma = 0;
  int gamma_step = 14;
  int gamma_complex = 0;
  int gamma_delay = 3;
  int gamma_regressor = 0;

  // narrower reference arithmetic
  int weight_bits = 14;
  int term_round = 0;
  int term_even = 0;
  int gain_top = 0;
  int gamma_update = 0;
  int gamma_scale = 0;
  int fold_rotate = 0;
  int forms = 0;

  // update gate counted from the epoch start, in groups
  i64 gate_lo = 0, gate_hi = i64(1) << 60;

  // stimulus
  int chirp = 0;
  double f_lo = 150, f_hi = 200, chirp_us = 20;
  double tone = 140.0;
  double phase = 0.3;
  double amplitude = 1000;
  double sigma = 0.3;
  double noise_uniform = 0;
  double gain[4] = {1, 1, 1, 1};
  double skew_ps[4] = {0, 0, 0, 0};
  unsigned seed = 1;

  // run and measurement
  i64 settle = 400000;
  i64 window = 262144;
  int bins = 10;
  double judge_lo = -1e9, judge_hi = 1e9;
  i64 openloop = 0;
  int verbose = 0;
  i64 trace = 0;
};

struct Accum {
  cpx saa, sbb, sab, say, sby;
  double n;
  void clear() { saa = sbb = sab = say = sby = 0; n = 0; }
};

struct Model {
  Options o;
  i64 F;
  i64 tc[256], ts[256];
  i64 hs[MAXD + 1], ka[MAXD + 1];
  int dmax, extra, loop_delay, raw_window;
  std::vector<int> ds;

  i64 coef[4][NCOEF], start[4][NCOEF];
  i64 xr[4 * RING];
  double theta[4 * RING];
  double freq_mhz[RING];
  bool valid[RING];
  i64 epoch[RING], epoch_p0[RING];
  i64 z[4][RING][2], qz[4][RING][2], pz[4][RING][2], y[4][RING][2];
  i64 nco_c[4][RING], nco_s[4][RING];
  i64 upd[4][RING][NCOEF];
  bool upd_valid[4][RING];
  i64 upd_epoch[4][RING];
  i64 gam[2];
  i64 gam_upd[RING][2];
  bool gam_valid[RING];
  i64 hfold[MAXD + 1], kfold[MAXD + 1];
  i64 wform[MAXD + 1], wfold[MAXD + 1];
  int form[MAXD + 1];
  i64 err[4][RING][2];
  bool err_good[4][RING], err_outside[4][RING];
  bool adapt = false;

  // stimulus state
  std::mt19937 rng;
  std::normal_distribution<double> gauss{0.0, 1.0};
  i64 p_first, chirp_groups;
  std::vector<double> chirp_phase;
  i64 generated = -1;

  // measurement
  bool measuring = false;
  std::vector<Accum> acc;  // bin * 4 + lane
  std::vector<double> dft_freq;
  std::vector<cpx> dft;
  i64 measured = 0;
  i64 walk[4][NCOEF];
  i64 gam_min, gam_max;
  i64 update_count[4];
  i64 updates_seen = 0, groups_seen = 0;
  double error_power = 0, sample_power = 0;

  Model(const Options &opt) : o(opt), rng(opt.seed) {
    F = i64(std::floor(o.nco / FS * 4294967296.0 + 0.5)) & 0xFFFFFFFFLL;
    for (int a = 0; a < 256; a++) {
      double angle = PI / 2.0 * a / 256.0;
      tc[a] = i64(std::floor(32767.0 * std::cos(angle) + 0.5));
      ts[a] = i64(std::floor(32767.0 * std::sin(angle) + 0.5));
    }
    for (char c : o.dset) {
      int d = c >= 'a' ? c - 'a' + 10 : c - '0';
      if (d < 1 || d > MAXD || d % 4 == 0) { fprintf(stderr, "bad tap %c\n", c); exit(2); }
      ds.push_back(d);
    }
    dmax = *std::max_element(ds.begin(), ds.end());
    extra = (dmax + 3) / 4 - 1;
    loop_delay = (o.design == 0 ? 13 : 14) + extra + (o.error_mode ? 1 : 0) + o.lag;
    raw_window = o.design == 0 ? dmax : dmax + 3;
    solve_weights();
    if (o.term_round || o.weight_bits != 14 || o.gain_top) o.forms = 1;
    if (o.forms && !set_forms()) { fprintf(stderr, "weights do not fit the four forms\n"); exit(2); }
    if (!o.forms) set_forms();
    if (o.forms) {
      printf("FORMS %s", o.name.c_str());
      for (int d : ds) printf(" d%d W %lld F %d", d, (long long)wform[d], form[d]);
      printf(" at %d fractional bits\n", o.weight_bits);
    }
    for (int k = 0; k < 4; k++) {
      for (int c = 0; c < NCOEF; c++) coef[k][c] = 0;
      coef[k][GI] = i64(1) << 22;
      memcpy(start[k], coef[k], sizeof coef[k]);
      update_count[k] = 0;
      for (int c = 0; c < NCOEF; c++) walk[k][c] = 0;
    }
    gam[0] = i64(1) << 22;
    gam[1] = 0;
    gam_min = gam_max = gam[0];
    memset(xr, 0, sizeof xr);
    memset(theta, 0, sizeof theta);
    memset(valid, 0, sizeof valid);
    memset(epoch, 0, sizeof epoch);
    memset(epoch_p0, 0, sizeof epoch_p0);
    memset(z, 0, sizeof z); memset(qz, 0, sizeof qz); memset(pz, 0, sizeof pz); memset(y, 0, sizeof y);
    memset(upd_valid, 0, sizeof upd_valid);
    memset(gam_valid, 0, sizeof gam_valid);
    memset(err_good, 0, sizeof err_good);
    memset(err_outside, 0, sizeof err_outside);
    fold_weights();
  }

  // weights

  void quantize(const double h[], const double k[]) {
    double scale = std::ldexp(1.0, o.weight_bits);
    i64 top = i64(1) << (o.weight_bits + 1);
    for (int d = 0; d <= MAXD; d++) {
      hs[d] = i64(std::floor(h[d] * scale + 0.5));
      ka[d] = i64(std::floor(k[d] * scale + 0.5));
      if (hs[d] < -top || hs[d] >= top || ka[d] < -top || ka[d] >= top) {
        fprintf(stderr, "weight of tap %d does not fit %d bits (%.4f %.4f)\n", d, o.weight_bits + 2, h[d], k[d]);
        exit(2);
      }
    }
  }

  // weight and form of each tap as the interface states them
  bool set_forms() {
    for (int d = 0; d <= MAXD; d++) {
      if (ka[d] == 0) { form[d] = 0; wform[d] = hs[d]; }
      else if (hs[d] == 0) { form[d] = 1; wform[d] = ka[d]; }
      else if (hs[d] == ka[d]) { form[d] = 2; wform[d] = hs[d]; }
      else if (hs[d] == -ka[d]) { form[d] = 3; wform[d] = hs[d]; }
      else return false;
    }
    return true;
  }

  // least squares, then Lawson's reweighting towards the smallest largest error
  static std::vector<double> fit(const std::vector<std::vector<double>> &rows, const std::vector<double> &target) {
    size_t n = rows.size(), u = rows[0].size();
    std::vector<double> weight(n, 1.0 / n), sol(u, 0.0);
    for (int iter = 0; iter < 60; iter++) {
      std::vector<double> m(u * u, 0.0), b(u, 0.0);
      for (size_t r = 0; r < n; r++)
        for (size_t i = 0; i < u; i++) {
          b[i] += weight[r] * rows[r][i] * target[r];
          for (size_t j = 0; j < u; j++) m[i * u + j] += weight[r] * rows[r][i] * rows[r][j];
        }
      for (size_t c = 0; c < u; c++) {
        size_t piv = c;
        for (size_t r = c + 1; r < u; r++)
          if (std::fabs(m[r * u + c]) > std::fabs(m[piv * u + c])) piv = r;
        for (size_t j = 0; j < u; j++) std::swap(m[c * u + j], m[piv * u + j]);
        std::swap(b[c], b[piv]);
        for (size_t r = 0; r < u; r++)
          if (r != c) {
            double f = m[r * u + c] / m[c * u + c];
            for (size_t j = 0; j < u; j++) m[r * u + j] -= f * m[c * u + j];
            b[r] -= f * b[c];
          }
      }
      for (size_t i = 0; i < u; i++) sol[i] = b[i] / m[i * u + i];
      double total = 0;
      for (size_t r = 0; r < n; r++) {
        double e = -target[r];
        for (size_t i = 0; i < u; i++) e += rows[r][i] * sol[i];
        weight[r] *= std::fabs(e) + 1e-15;
        total += weight[r];
      }
      for (size_t r = 0; r < n; r++) weight[r] /= total;
    }
    return sol;
  }

  void solve_weights() {
    double h[MAXD + 1] = {0}, k[MAXD + 1] = {0};
    double w0 = 2.0 * PI * o.nco / FS;
    if (o.weights == 0) {
      // unit at DC and at the image, flat at DC, as the host solves it now
      double theta0 = 2.0 * w0;
      double m[3][4] = {{2, 2, 2, 1},
                        {2 * std::cos(theta0), 2 * std::cos(2 * theta0), 2 * std::cos(3 * theta0), 1},
                        {1, 4, 9, 0}};
      for (int col = 0; col < 3; col++)
        for (int row = 0; row < 3; row++)
          if (row != col) {
            double f = m[row][col] / m[col][col];
            for (int j = 0; j < 4; j++) m[row][j] -= f * m[col][j];
          }
      for (int j = 0; j < 3; j++) h[j + 1] = m[j][3] / m[j][j];
      ds = {1, 2, 3};
    } else if (o.weights == 3) {
      for (int d = 0; d <= MAXD; d++) { h[d] = o.given_h[d]; k[d] = o.given_k[d]; }
    } else {
      double lo = o.band_lo - o.guard, hi = o.band_hi + o.guard;
      std::vector<std::vector<double>> rows;
      std::vector<double> target;
      for (int i = 0; i <= 400; i++) {
        double f = lo + (hi - lo) * i / 400.0, w = 2.0 * PI * f / FS;
        if (o.weights == 1) {
          // real-input interpolator 2 sum w_d cos(d w) = 1, rotated by the NCO
          std::vector<double> row;
          for (int d : ds) row.push_back(2.0 * std::cos(d * w));
          rows.push_back(row);
          target.push_back(1.0);
        } else {
          // symmetric real weights, unit on the wanted line and on the image
          for (double nu : {w - w0, -(w + w0)}) {
            std::vector<double> row;
            for (int d : ds) row.push_back(2.0 * std::cos(d * nu));
            rows.push_back(row);
            target.push_back(1.0);
          }
        }
      }
      std::vector<double> sol = fit(rows, target);
      for (size_t i = 0; i < ds.size(); i++) {
        int d = ds[i];
        if (o.weights == 1) {
          double c = std::cos(w0 * d), s = std::sin(w0 * d);
          if (std::fabs(c) < 1e-12) c = 0;
          if (std::fabs(s) < 1e-12) s = 0;
          h[d] = sol[i] * c;
          k[d] = sol[i] * s;
        } else {
          h[d] = sol[i];
        }
      }
    }
    quantize(h, k);
    if (o.verbose || o.weights != 0) {
      printf("WEIGHTS %s", o.name.c_str());
      for (int d : ds) printf(" h%d %lld k%d %lld", d, (long long)hs[d], d, (long long)ka[d]);
      printf("\n");
    }
  }

  i64 fold(i64 w) {
    if (o.gamma != 2) return w;
    if (o.gain_top) return sat(rnd(sat(rnd(gam[0], 8), 16) * w, 14), o.weight_bits + 2);
    return sat(rnd(gam[0] * w, 22), o.weight_bits + 2);
  }

  void fold_tap(int d) {
    hfold[d] = fold(hs[d]);
    kfold[d] = fold(ka[d]);
    wfold[d] = fold(wform[d]);
  }

  void fold_weights() {
    for (int d = 0; d <= MAXD; d++) fold_tap(d);
  }

  // stimulus

  i64 legacy_sample(int lane, i64 group) {
    double t = double(4 * group + lane) + o.skew_ps[lane] * 1.0e-6 * FS;
    double value = o.gain[lane] * o.amplitude * std::cos(2.0 * PI * o.tone / FS * t + o.phase);
    i64 code = i64(std::floor(value + 0.5));
    int noise = int(o.noise_uniform);
    if (noise > 0) code += i64(rng() % (2 * noise + 1)) - noise;
    return sat(code, 12);
  }

  void generate(i64 p) {
    int s = slot(p);
    valid[s] = p >= p_first;
    i64 e = 0, p0 = p_first;
    if (o.chirp && p >= p_first) {
      e = (p - p_first) / chirp_groups;
      p0 = p_first + e * chirp_groups;
    }
    epoch[s] = e;
    epoch_p0[s] = p0;
    if (o.legacy) {
      for (int k = 0; k < 4; k++) {
        xr[sslot(4 * p + k)] = legacy_sample(k, p);
        theta[sslot(4 * p + k)] = 2.0 * PI * o.tone / FS * double(4 * p + k) + o.phase;
      }
      freq_mhz[s] = o.tone;
      return;
    }
    for (int k = 0; k < 4; k++) {
      i64 n = 4 * p + k;
      long double cycles;
      double f;
      double start_phase = o.phase;
      if (o.chirp) {
        while ((i64)chirp_phase.size() <= e) chirp_phase.push_back(2.0 * PI * std::uniform_real_distribution<double>(0, 1)(rng));
        start_phase = chirp_phase[e];
        long double t = (long double)(n - 4 * p0) / FS;
        double slope = (o.f_hi - o.f_lo) / o.chirp_us;
        cycles = (long double)o.f_lo * t + 0.5L * slope * t * t;
        f = o.f_lo + slope * double(t);
      } else {
        cycles = (long double)o.tone * (long double)n / FS;
        f = o.tone;
      }
      long double whole = std::floor(cycles);
      double ideal = 2.0 * PI * double(cycles - whole) + start_phase;
      double skew = 2.0 * PI * (o.rf_base + f) * o.skew_ps[k] * 1e-6;
      double value = o.gain[k] * o.amplitude * std::cos(ideal + skew) + o.sigma * gauss(rng);
      xr[sslot(n)] = sat(i64(std::floor(value + 0.5)), 12);
      theta[sslot(n)] = ideal;
      if (k == 0) freq_mhz[s] = f;
    }
  }

  i64 xv(i64 n) { return valid[slot(n >> 2)] ? xr[sslot(n)] : 0; }

  // lane: mixer and corrector of group p

  void apply_updates(i64 p) {
    i64 n = p - loop_delay;
    int s = slot(n);
    for (int k = 0; k < 4; k++) {
      if (upd_valid[k][s] && upd_epoch[k][s] == epoch[slot(p)]) {
        update_count[k]++;
        for (int c = 0; c < NCOEF; c++) {
          if (c >= C0I + 2 * o.taps && c < VW) continue;
          if ((o.design == 0 || !o.adapt_vw) && c >= VW) continue;
          if (o.adapt_vw == 2 && c == WW) continue;
          i64 target = c == GI ? (i64(1) << 22) : 0;
          i64 delta = coef[k][c] - target;
          i64 leak = 0;
          if (o.leak > 0 && ((o.leak_mask >> c) & 1)) leak = delta < 0 ? -((-delta) >> o.leak) : (delta >> o.leak);
          coef[k][c] = sat(coef[k][c] - upd[k][s][c] - leak, 24);
        }
      }
      upd_valid[k][s] = false;
    }
  }

  void correct_group(i64 p) {
    int s = slot(p);
    bool is_valid = valid[s];
    for (int k = 0; k < 4; k++) {
      i64 n = 4 * p + k;
      i64 x = xv(n);
      i64 cv = 0, sv = 0;
      if (is_valid) {
        uint32_t ph = uint32_t((4 * (p - epoch_p0[s]) + k) * F);
        int a = (ph >> 22) & 255;
        i64 c = tc[a], sn = ts[a];
        switch (ph >> 30) {
          case 0: cv = c; sv = sn; break;
          case 1: cv = -sn; sv = c; break;
          case 2: cv = -c; sv = -sn; break;
          default: cv = sn; sv = -c; break;
        }
      }
      nco_c[k][s] = cv;
      nco_s[k][s] = sv;
      z[k][s][0] = is_valid ? sat(rnd(x * cv, 11), 16) : 0;
      z[k][s][1] = is_valid ? sat(rnd(-(x * sv), 11), 16) : 0;
      i64 q = 0, pp = 0;
      if (o.design == 1) {
        i64 d1 = xv(n - 1) - xv(n + 1), d3 = xv(n - 3) - xv(n + 3);
        q = sat(rnd(o.h1 * d1 + o.h3 * d3, o.hshift), 15);
        pp = xv(n - 2) - xv(n + 2);
      }
      qz[k][s][0] = is_valid ? sat(rnd(q * cv, 13), 16) : 0;
      qz[k][s][1] = is_valid ? sat(rnd(-(q * sv), 13), 16) : 0;
      pz[k][s][0] = is_valid ? sat(rnd(pp * cv, 12), 16) : 0;
      pz[k][s][1] = is_valid ? sat(rnd(-(pp * sv), 12), 16) : 0;

      const i64 *g = coef[k];
      i64 ai = g[GI] * z[k][s][0] - g[GQ] * z[k][s][1];
      i64 aq = g[GI] * z[k][s][1] + g[GQ] * z[k][s][0];
      for (int t = 0; t < o.taps; t++) {
        i64 ti = z[k][slot(p - t)][0], tq = z[k][slot(p - t)][1];
        ai += g[C0I + 2 * t] * ti + g[C0Q + 2 * t] * tq;
        aq += g[C0Q + 2 * t] * ti - g[C0I + 2 * t] * tq;
      }
      if (o.design == 1) {
        ai += g[VW] * qz[k][s][0] + g[WW] * pz[k][s][0];
        aq += g[VW] * qz[k][s][1] + g[WW] * pz[k][s][1];
      }
      y[k][s][0] = sat(rnd(ai, 22), 16);
      y[k][s][1] = sat(rnd(aq, 22), 16);
    }
  }

  i64 yat(i64 m, int part) { return y[m & 3][slot(m >> 2)][part]; }

  // top: reference, error, enable; lane: update terms

  bool good_window(i64 n, int k) {
    i64 m = 4 * n + k;
    i64 e = epoch[slot(n)];
    for (i64 g = (m - raw_window) >> 2; g <= (m + raw_window) >> 2; g++)
      if (!valid[slot(g)] || epoch[slot(g)] != e) return false;
    for (i64 j = m - raw_window; j <= m + raw_window; j++)
      if (xr[sslot(j)] == -2048 || xr[sslot(j)] == 2047) return false;
    int s = slot(n);
    for (int part = 0; part < 2; part++)
      if (y[k][s][part] == -32768 || y[k][s][part] == 32767) return false;
    return true;
  }

  void apply_gamma(i64 n) {
    if (!o.gamma) return;
    int s = slot(n - o.gamma_delay);
    if (gam_valid[s]) {
      gam[0] = sat(gam[0] + gam_upd[s][0], 24);
      gam[1] = sat(gam[1] + gam_upd[s][1], 24);
      gam_min = std::min(gam_min, gam[0]);
      gam_max = std::max(gam_max, gam[0]);
      if (o.gamma == 2 && !o.fold_rotate) fold_weights();
    }
    gam_valid[s] = false;

    // one weight per group, in tap order from the epoch start
    if (o.gamma == 2 && o.fold_rotate) {
      i64 since = n - epoch_p0[slot(n)];
      int count = int(ds.size());
      fold_tap(ds[int(((since % count) + count) % count)]);
    }
  }

  // reference from the tap forms, each term rounded by term_round bits before its multiply
  void reference_forms(i64 m, i64 &r_i, i64 &r_q, i64 &ri, i64 &rq) {
    int t = o.term_round;
    ri = rq = 0;
    for (int d : ds) {
      i64 si = yat(m - d, 0) + yat(m + d, 0), sq = yat(m - d, 1) + yat(m + d, 1);
      i64 di = yat(m + d, 0) - yat(m - d, 0), dq = yat(m + d, 1) - yat(m - d, 1);
      i64 ti, tq;
      switch (form[d]) {
        case 0: ti = si; tq = sq; break;
        case 1: ti = -dq; tq = di; break;
        case 2: ti = si - dq; tq = sq + di; break;
        default: ti = si + dq; tq = sq - di; break;
      }
      i64 w = o.gamma == 2 ? wfold[d] : wform[d];
      ri += w * (o.term_even ? rnd_even(ti, t) : rnd(ti, t));
      rq += w * (o.term_even ? rnd_even(tq, t) : rnd(tq, t));
    }
    int shift = o.weight_bits - t;
    ri = rnd(ri, shift);
    rq = rnd(rq, shift);
    r_i = sat(ri, 16);
    r_q = sat(rq, 16);
  }

  void error_group(i64 n) {
    int s = slot(n);
    apply_gamma(n);
    i64 gsum_i = 0, gsum_q = 0;
    bool gany = false;
    i64 since = n - epoch_p0[s];
    bool gate = since >= o.gate_lo && since < o.gate_hi;
    for (int k = 0; k < 4; k++) {
      upd_valid[k][s] = false;
      i64 m = 4 * n + k;
      bool good = good_window(n, k);
      const i64 *hw = o.gamma == 2 ? hfold : hs;
      const i64 *kw = o.gamma == 2 ? kfold : ka;
      i64 ri = 0, rq = 0, r_i, r_q;
      if (o.forms) {
        reference_forms(m, r_i, r_q, ri, rq);
        if (r_i != ri || r_q != rq) good = false;
      } else {
        for (int d : ds) {
          i64 si = yat(m - d, 0) + yat(m + d, 0), sq = yat(m - d, 1) + yat(m + d, 1);
          i64 di = yat(m + d, 0) - yat(m - d, 0), dq = yat(m + d, 1) - yat(m - d, 1);
          ri += hw[d] * si - kw[d] * dq;
          rq += hw[d] * sq + kw[d] * di;
        }
        r_i = sat(rnd(ri, 14), 16);
        r_q = sat(rnd(rq, 14), 16);
        if (r_i != rnd(ri, 14) || r_q != rnd(rq, 14)) good = false;
      }
      if (o.oracle) {
        double half = o.amplitude / 2.0 * 32767.0 / 2048.0;
        double nco = 2.0 * PI * double(uint32_t((4 * (n - epoch_p0[s]) + k) * F)) / 4294967296.0;
        double th = theta[sslot(m)];
        cpx ideal = std::polar(half, th - nco) + std::polar(half, -(th + nco));
        r_i = i64(std::floor(ideal.real() + 0.5));
        r_q = i64(std::floor(ideal.imag() + 0.5));
      }
      if (o.gamma == 1) {
        i64 pi_ = rnd(gam[0] * r_i - gam[1] * r_q, 22), pq = rnd(gam[0] * r_q + gam[1] * r_i, 22);
        r_i = sat(pi_, 16);
        r_q = sat(pq, 16);
        if (r_i != pi_ || r_q != pq) good = false;
      }
      i64 ei = y[k][s][0] - r_i, eq = y[k][s][1] - r_q;
      if (ei != sat(ei, 16) || eq != sat(eq, 16)) good = false;
      if (good) {
        error_power += double(ei * ei + eq * eq);
        sample_power += double(y[k][s][0] * y[k][s][0] + y[k][s][1] * y[k][s][1]);
      }
      bool outside = iabs(ei) > o.dead_zone || iabs(eq) > o.dead_zone;
      err[k][s][0] = ei;
      err[k][s][1] = eq;
      err_good[k][s] = good;
      err_outside[k][s] = outside;
      if (!good || !adapt || !outside || !gate) continue;
      i64 a = ei < 0 ? -1 : 1, b = eq < 0 ? -1 : 1;

      // common gain terms from every lane, the held one included
      i64 regi = o.gamma_regressor ? r_i : y[k][s][0], regq = o.gamma_regressor ? r_q : y[k][s][1];
      if (o.gamma_update == 1) { regi = rnd(regi, 8); regq = rnd(regq, 8); }
      // a zero sample must count as 0, because the quadrature part is exactly 0 on two lanes at fs/4
      if (o.gamma_update == 2) { regi = (regi > 0) - (regi < 0); regq = (regq > 0) - (regq < 0); }
      if (o.gamma_update == 3) { regi = regi < 0 ? -1 : 1; regq = regq < 0 ? -1 : 1; }
      gsum_i += a * regi + b * regq;
      gsum_q += b * regi - a * regq;
      gany = true;

      if (k == o.ref_lane || o.error_mode) continue;
      lane_update(n, k, a, b);
    }
    if (o.error_mode) filtered_updates(n - 1);
    groups_seen++;
    int gs = slot(n);
    if (o.gamma_regressor != 2) gam_valid[gs] = false;
    if (o.gamma && gany && o.gamma_regressor != 2) {
      gam_upd[gs][0] = shmag(gsum_i, o.gamma_step);
      gam_upd[gs][1] = o.gamma_complex ? shmag(gsum_q, o.gamma_step) : 0;
      if (o.gamma_update >= 2) {
        gam_upd[gs][0] = gsum_i * (i64(1) << o.gamma_scale);
        gam_upd[gs][1] = o.gamma_complex ? gsum_q * (i64(1) << o.gamma_scale) : 0;
      }
      gam_valid[gs] = true;
    }
  }

  void lane_update(i64 n, int k, i64 a, i64 b) {
    int s = slot(n);
    updates_seen++;
    upd_valid[k][s] = true;
    upd_epoch[k][s] = epoch[s];
    i64 *u = upd[k][s];
    u[GI] = shmag(a * z[k][s][0] + b * z[k][s][1], o.step);
    u[GQ] = shmag(b * z[k][s][0] - a * z[k][s][1], o.step);
    for (int t = 0; t < 2; t++) {
      i64 xi = z[k][slot(n - t)][0], xq = z[k][slot(n - t)][1];
      u[C0I + 2 * t] = t < o.taps ? shmag(a * xi - b * xq, o.step) : 0;
      u[C0Q + 2 * t] = t < o.taps ? shmag(a * xq + b * xi, o.step) : 0;
    }
    u[VW] = shmag(a * qz[k][s][0] + b * qz[k][s][1], o.step);
    u[WW] = shmag(a * pz[k][s][0] + b * pz[k][s][1], o.step);
  }

  // error filtered by the adjoint of the error filter, so that each lane follows the gradient of
  // the summed error rather than that of its own error alone
  void filtered_updates(i64 n) {
    int s = slot(n);
    i64 since = n - epoch_p0[s];
    bool gate = since >= o.gate_lo && since < o.gate_hi;
    i64 gsum_i = 0, gsum_q = 0;
    bool gany = false;
    for (int k = 0; k < 4; k++) {
      upd_valid[k][s] = false;
      i64 m = 4 * n + k;
      if (!adapt || !gate || !err_good[k][s] || !err_outside[k][s]) continue;
      bool all_good = true;
      auto value = [&](i64 j, int part) -> i64 {
        int js = slot(j >> 2), jk = int(j & 3);
        if (!err_good[jk][js]) { all_good = false; return 0; }
        i64 e = err[jk][js][part];
        return o.error_mode == 2 ? (e < 0 ? -1 : 1) : e;
      };
      i64 fi = 16384 * value(m, 0), fq = 16384 * value(m, 1);
      i64 si_ = 0, sq_ = 0;
      for (int d : ds) {
        i64 ai = value(m - d, 0), aq = value(m - d, 1), bi = value(m + d, 0), bq = value(m + d, 1);
        si_ += hs[d] * (ai + bi) - ka[d] * (bq - aq);
        sq_ += hs[d] * (aq + bq) + ka[d] * (bi - ai);
      }
      if (o.gamma) {
        si_ = rnd(si_ * gam[0], 22);
        sq_ = rnd(sq_ * gam[0], 22);
      }
      fi -= si_;
      fq -= sq_;
      if (!all_good) continue;
      i64 a = fi < 0 ? -1 : 1, b = fq < 0 ? -1 : 1;
      if (o.gamma_regressor == 2) {
        gsum_i += a * y[k][s][0] + b * y[k][s][1];
        gsum_q += b * y[k][s][0] - a * y[k][s][1];
        gany = true;
      }
      if (k != o.ref_lane) lane_update(n, k, a, b);
    }
    if (o.gamma && o.gamma_regressor == 2 && gany) {
      gam_upd[s][0] = shmag(gsum_i, o.gamma_step);
      gam_upd[s][1] = o.gamma_complex ? shmag(gsum_q, o.gamma_step) : 0;
      gam_valid[s] = true;
    }
  }

  // measurement

  int bin_of(double f) {
    if (!o.chirp) return 0;
    int b = int(std::floor((f - o.f_lo) / (o.f_hi - o.f_lo) * o.bins));
    return b < 0 || b >= o.bins ? -1 : b;
  }

  void start_measure() {
    acc.assign((o.chirp ? o.bins : 1) * 4, Accum());
    for (auto &a : acc) a.clear();
    dft.assign(dft_freq.size(), 0);
    measured = 0;
    measuring = true;
  }

  void measure(i64 p) {
    int s = slot(p);
    if (!valid[s]) return;
    int b = bin_of(freq_mhz[s]);
    double half = o.amplitude / 2.0 * 32767.0 / 2048.0;
    for (int k = 0; k < 4; k++) {
      i64 n = 4 * p + k;
      double nco = 2.0 * PI * double(uint32_t((4 * (p - epoch_p0[s]) + k) * F)) / 4294967296.0;
      double th = theta[sslot(n)];
      cpx a = std::polar(half, th - nco), bb = std::polar(half, -(th + nco));
      cpx yy(double(y[k][s][0]), double(y[k][s][1]));
      if (b >= 0) {
        Accum &ac = acc[b * 4 + k];
        ac.saa += std::norm(a);
        ac.sbb += std::norm(bb);
        ac.sab += std::conj(a) * bb;
        ac.say += std::conj(a) * yy;
        ac.sby += std::conj(bb) * yy;
        ac.n += 1;
      }
      for (size_t i = 0; i < dft_freq.size(); i++) {
        long double c = (long double)dft_freq[i] * (long double)n / FS;
        c -= std::floor(c);
        dft[i] += yy * std::polar(1.0, -2.0 * PI * double(c));
      }
    }
    measured++;
  }

  void track_walk() {
    for (int k = 0; k < 4; k++)
      for (int c = 0; c < NCOEF; c++) walk[k][c] = std::max(walk[k][c], iabs(coef[k][c] - start[k][c]));
  }

  // one group through the loop
  void step(i64 p) {
    while (generated < p + 4) generate(++generated);
    apply_updates(p);
    correct_group(p);
    error_group(p - 1 - extra);
    if (measuring) measure(p);
    if ((p & 15) == 0) track_walk();
    if (o.trace > 0 && adapt && p % o.trace == 0) {
      printf("TRACE %lld", (long long)p);
      for (int k = 1; k < 4; k++) printf(" | %lld %lld %lld %lld %lld", (long long)coef[k][GI], (long long)coef[k][GQ], (long long)coef[k][C0I], (long long)coef[k][VW], (long long)coef[k][WW]);
      printf(" | %lld\n", (long long)gam[0]);
    }
  }
};

struct Lines {
  cpx line[4], image[4];
  bool ok[4];
};

static Lines solve_lines(const Model &m, int b) {
  Lines r;
  for (int k = 0; k < 4; k++) {
    const Accum &a = m.acc[b * 4 + k];
    cpx det = a.saa * a.sbb - a.sab * std::conj(a.sab);
    r.ok[k] = a.n > 0 && std::norm(a.sab) < 0.8 * std::real(a.saa) * std::real(a.sbb);
    if (a.n == 0 || std::abs(det) == 0.0) { r.line[k] = r.image[k] = 0; r.ok[k] = false; continue; }
    r.line[k] = (a.sbb * a.say - a.sab * a.sby) / det;
    r.image[k] = (a.saa * a.sby - std::conj(a.sab) * a.say) / det;
  }
  return r;
}

// worst mismatch spur of the wanted line and of the image, relative to the wanted line
static double spur_dbc(const Lines &l) {
  cpx lp[4], ip[4];
  for (int p = 0; p < 4; p++) {
    lp[p] = ip[p] = 0;
    for (int k = 0; k < 4; k++) {
      cpx w = std::polar(1.0, -2.0 * PI * p * k / 4.0);
      lp[p] += l.line[k] * w / 4.0;
      ip[p] += l.image[k] * w / 4.0;
    }
  }
  double worst = 0;
  for (int p = 1; p < 4; p++) worst = std::max(worst, std::max(std::abs(lp[p]), std::abs(ip[p])));
  return 20.0 * std::log10(worst / std::abs(lp[0]) + 1e-12);
}

struct Figures {
  double spur_worst = -999, spur_centre = -999;
  double gain_worst = 0, phase_worst = 0;
  int bins_judged = 0;
};

static double injected_phase(const Options &o, int k, double f) { return 2.0 * PI * (o.rf_base + f) * o.skew_ps[k] * 1e-6; }

static Figures report(const char *stage, const Model &m, bool open_loop) {
  const Options &o = m.o;
  Figures fig;
  int nb = o.chirp ? o.bins : 1;
  for (int b = 0; b < nb; b++) {
    double lo = o.chirp ? o.f_lo + (o.f_hi - o.f_lo) * b / nb : o.tone;
    double hi = o.chirp ? o.f_lo + (o.f_hi - o.f_lo) * (b + 1) / nb : o.tone;
    double fc = 0.5 * (lo + hi);
    Lines l = solve_lines(m, b);
    bool ok = l.ok[0] && l.ok[1] && l.ok[2] && l.ok[3];
    bool judged = ok && lo >= o.judge_lo - 1e-9 && hi <= o.judge_hi + 1e-9;
    double spur = ok ? spur_dbc(l) : 0;
    printf("%s %s bin %.2f-%.2f MHz%s", o.name.c_str(), stage, lo, hi, ok ? "" : " (lines not separable)");
    if (ok) printf(" spur %.1f dBc%s", spur, judged ? "" : " (outside band)");
    printf("\n");
    if (!ok) continue;
    for (int k = 0; k < 4; k++) {
      cpx rl = l.line[k] / l.line[o.ref_lane], ri = l.image[k] / l.image[o.ref_lane];
      double ph = injected_phase(o, k, fc) - injected_phase(o, o.ref_lane, fc);
      double ig = o.gain[k] / o.gain[o.ref_lane];
      double eg = open_loop ? ig : 1.0, ep = open_loop ? ph : 0.0;
      double gl = std::abs(rl) - eg, pl = std::remainder(std::arg(rl) - ep, 2 * PI);
      double gi = std::abs(ri) - eg, pi_ = std::remainder(std::arg(ri) + ep, 2 * PI);
      if (o.verbose || k != o.ref_lane)
        printf("%s %s bin %.2f-%.2f lane %d injected %+.5f %+.5f rad residual line %+.6f %+.6f image %+.6f %+.6f\n",
               o.name.c_str(), stage, lo, hi, k, ig - 1.0, ph, gl, pl, gi, pi_);
      if (judged) {
        fig.gain_worst = std::max(fig.gain_worst, std::max(std::fabs(gl), std::fabs(gi)));
        fig.phase_worst = std::max(fig.phase_worst, std::max(std::fabs(pl), std::fabs(pi_)));
      }
    }
    if (judged) {
      fig.spur_worst = std::max(fig.spur_worst, spur);
      fig.bins_judged++;
    }
  }
  return fig;
}

// spurs of a stationary tone from the output spectrum, leaving out those that fall on a line
static double tone_spurs(const Model &m, std::vector<double> &freqs) {
  const Options &o = m.o;
  double fw = o.tone - o.nco, fi = -(o.tone + o.nco);
  auto wrap = [](double f) { double r = std::fmod(f, FS); if (r < 0) r += FS; return r; };
  auto same = [&](double a, double b) { double d = std::fabs(wrap(a) - wrap(b)); return std::min(d, FS - d) < 1e-6; };
  double wanted = std::abs(m.dft[0]);
  double worst = 0;
  for (size_t i = 2; i < freqs.size(); i++) {
    if (same(freqs[i], fw) || same(freqs[i], fi)) continue;
    bool repeat = false;
    for (size_t j = 2; j < i; j++) repeat |= same(freqs[i], freqs[j]);
    if (repeat) continue;
    double level = 20.0 * std::log10(std::abs(m.dft[i]) / wanted + 1e-12);
    printf("%s tone spur at %+.3f MHz %.1f dBc\n", o.name.c_str(), wrap(freqs[i] + FS / 2) - FS / 2, level);
    worst = std::max(worst, std::abs(m.dft[i]) / wanted);
  }
  return 20.0 * std::log10(worst + 1e-12);
}

static void parse_list(const char *p, double *out, int n) {
  for (int i = 0; i < n && *p; i++) {
    out[i] = atof(p);
    while (*p && *p != ',') p++;
    if (*p == ',') p++;
  }
}

static void preset(Options &o, const std::string &name) {
  // earlier long-run cases, on the structure before the change (design=0 legacy=1)
  bool mismatch = false, skew = false, drift = false;
  if (name == "converge137") { o.nco = 137.5; mismatch = true; }
  else if (name == "converge68") { o.nco = 68.75; mismatch = true; }
  else if (name == "skew137") { o.nco = 137.5; skew = true; }
  else if (name == "skew68") { o.nco = 68.75; skew = true; }
  else if (name == "drift137") { o.nco = 137.5; drift = true; o.step = 8; }
  else if (name == "drift68") { o.nco = 68.75; drift = true; o.step = 8; }
  else if (name == "drift137noise") { o.nco = 137.5; drift = true; o.step = 8; o.noise_uniform = 1; }
  else if (name == "drift68noise") { o.nco = 68.75; drift = true; o.step = 8; o.noise_uniform = 1; }
  else { fprintf(stderr, "unknown legacy case %s\n", name.c_str()); exit(2); }
  o.tone = drift ? o.nco : o.nco + FS / 2048.0;
  if (mismatch) {
    o.gain[1] = 1.03; o.gain[2] = 0.97; o.gain[3] = 1.015;
    o.skew_ps[1] = 20.0; o.skew_ps[2] = -15.0; o.skew_ps[3] = 10.0;
  }
  if (skew) o.skew_ps[1] = 0.1 / (2.0 * PI * o.tone * 1e6) * 1e12;
  o.settle = drift ? -1 : 200000;
  o.window = drift ? 1000000 : 65536;
}

int main(int argc, char **argv) {
  Options o;
  std::string legacy_case;
  double rand_gain = 0, rand_skew = 0;
  int rand_mask = 0;
  for (int i = 1; i < argc; i++) {
    std::string a = argv[i];
    auto val = [&](const char *key) -> const char * {
      size_t n = strlen(key);
      return a.compare(0, n, key) == 0 ? a.c_str() + n : nullptr;
    };
    const char *p;
    if ((p = val("legacy="))) { legacy_case = p; o.legacy = 1; o.design = 0; o.sigma = 0; o.name = p; preset(o, p); }
    else if ((p = val("name="))) o.name = p;
    else if ((p = val("design="))) o.design = atoi(p);
    else if ((p = val("nco="))) o.nco = atof(p);
    else if ((p = val("step="))) o.step = atoi(p);
    else if ((p = val("dz="))) o.dead_zone = atoi(p);
    else if ((p = val("taps="))) o.taps = atoi(p);
    else if ((p = val("hilbert="))) { o.h1 = atoi(p); p = strchr(p, ','); o.h3 = atoi(p + 1); p = strchr(p + 1, ','); o.hshift = atoi(p + 1); }
    else if ((p = val("leak="))) o.leak = atoi(p);
    else if ((p = val("vw="))) o.adapt_vw = atoi(p);
    else if ((p = val("errmode="))) o.error_mode = atoi(p);
    else if ((p = val("lag="))) o.lag = atoi(p);
    else if ((p = val("oracle="))) o.oracle = atoi(p);
    else if ((p = val("leakmask="))) o.leak_mask = int(strtol(p, nullptr, 0));
    else if ((p = val("weights="))) o.weights = atoi(p);
    else if ((p = val("band="))) { o.band_lo = atof(p); o.band_hi = atof(strchr(p, ',') + 1); }
    else if ((p = val("guard="))) o.guard = atof(p);
    else if ((p = val("dset="))) o.dset = p;
    else if ((p = val("hw="))) parse_list(p, o.given_h + 1, MAXD);
    else if ((p = val("kw="))) parse_list(p, o.given_k + 1, MAXD);
    else if ((p = val("gamma="))) o.gamma = atoi(p);
    else if ((p = val("gstep="))) o.gamma_step = atoi(p);
    else if ((p = val("gcomplex="))) o.gamma_complex = atoi(p);
    else if ((p = val("gdelay="))) o.gamma_delay = atoi(p);
    else if ((p = val("greg="))) o.gamma_regressor = atoi(p);
    else if ((p = val("wbits="))) o.weight_bits = atoi(p);
    else if ((p = val("tround="))) o.term_round = atoi(p);
    else if ((p = val("teven="))) o.term_even = atoi(p);
    else if ((p = val("gtop="))) o.gain_top = atoi(p);
    else if ((p = val("gupdate="))) o.gamma_update = atoi(p);
    else if ((p = val("gscale="))) o.gamma_scale = atoi(p);
    else if ((p = val("foldrotate="))) o.fold_rotate = atoi(p);
    else if ((p = val("forms="))) o.forms = atoi(p);
    else if ((p = val("gate="))) { o.gate_lo = atoll(p); o.gate_hi = atoll(strchr(p, ',') + 1); }
    else if ((p = val("gateband="))) { o.judge_lo = atof(p); o.judge_hi = atof(strchr(p, ',') + 1); o.gate_lo = -2; }
    else if ((p = val("chirp="))) { o.chirp = 1; parse_list(p, &o.f_lo, 1); p = strchr(p, ','); o.f_hi = atof(p + 1); p = strchr(p + 1, ','); o.chirp_us = atof(p + 1); }
    else if ((p = val("tone="))) o.tone = atof(p);
    else if ((p = val("phase="))) o.phase = atof(p);
    else if ((p = val("amp="))) o.amplitude = atof(p);
    else if ((p = val("sigma="))) o.sigma = atof(p);
    else if ((p = val("gain="))) parse_list(p, o.gain, 4);
    else if ((p = val("skew="))) parse_list(p, o.skew_ps, 4);
    else if ((p = val("randgain="))) rand_gain = atof(p);
    else if ((p = val("randskew="))) rand_skew = atof(p);
    else if ((p = val("randmask="))) rand_mask = atoi(p);
    else if ((p = val("seed="))) o.seed = atoi(p);
    else if ((p = val("settle="))) o.settle = atoll(p);
    else if ((p = val("window="))) o.window = atoll(p);
    else if ((p = val("bins="))) o.bins = atoi(p);
    else if ((p = val("judge="))) { o.judge_lo = atof(p); o.judge_hi = atof(strchr(p, ',') + 1); }
    else if ((p = val("openloop="))) o.openloop = atoll(p);
    else if ((p = val("ref="))) o.ref_lane = atoi(p);
    else if ((p = val("verbose="))) o.verbose = atoi(p);
    else if ((p = val("trace="))) o.trace = atoll(p);
    else { fprintf(stderr, "unknown option %s\n", a.c_str()); return 2; }
  }
  if (rand_mask) {
    std::mt19937 mr(o.seed * 7919u + 17u);
    std::uniform_real_distribution<double> u(-1.0, 1.0);
    for (int k = 0; k < 4; k++) {
      double g = u(mr), d = u(mr);
      if ((rand_mask >> k) & 1) { o.gain[k] = 1.0 + rand_gain * g; o.skew_ps[k] = rand_skew * d; }
    }
  }

  Model m(o);
  const Options &oo = m.o;

  if (!legacy_case.empty()) {
    // the earlier schedule: profile from group 298, adaptation switched on after a window
    m.p_first = 298;
    m.generated = 274;
    i64 g = 275;
    auto run_to = [&](i64 last) { for (; g <= last; g++) m.step(g); };
    if (oo.settle >= 0) {
      i64 on = 314 + oo.window + 2;
      run_to(on);
      m.adapt = true;
      run_to(on + oo.settle + oo.window);
      for (int k = 0; k < 4; k++)
        printf("%s lane %d coefficients g %lld %lld c %lld %lld v %lld\n", legacy_case.c_str(), k,
               (long long)m.coef[k][GI], (long long)m.coef[k][GQ], (long long)m.coef[k][C0I], (long long)m.coef[k][C0Q], 0LL);
    } else {
      m.adapt = true;
      run_to(314 + oo.window);
      for (int k = 0; k < 4; k++)
        printf("%s lane %d gain %lld %lld tap %lld %lld v %lld\n", legacy_case.c_str(), k, (long long)m.coef[k][GI],
               (long long)m.coef[k][GQ], (long long)m.coef[k][C0I], (long long)m.coef[k][C0Q], 0LL);
    }
    return 0;
  }

  // gate from the band: groups of the chirp whose window lies inside the band
  m.chirp_groups = i64(std::floor(oo.chirp_us * FS / 4.0 + 0.5));
  if (m.o.gate_lo == -2) {
    double slope = (oo.f_hi - oo.f_lo) / oo.chirp_us;
    m.o.gate_lo = i64(std::ceil((oo.judge_lo - oo.f_lo) / slope * FS / 4.0)) + 3;
    m.o.gate_hi = i64(std::floor((oo.judge_hi - oo.f_lo) / slope * FS / 4.0)) - 3;
    printf("GATE %s groups %lld to %lld of %lld from the switch\n", oo.name.c_str(), (long long)m.o.gate_lo,
           (long long)m.o.gate_hi, (long long)m.chirp_groups);
  }
  if (!oo.chirp) {
    m.chirp_groups = i64(1) << 60;
    m.dft_freq.push_back(oo.tone - oo.nco);
    m.dft_freq.push_back(-(oo.tone + oo.nco));
    for (int p = 1; p < 4; p++) {
      m.dft_freq.push_back(oo.tone - oo.nco + p * FS / 4);
      m.dft_freq.push_back(-(oo.tone + oo.nco) + p * FS / 4);
    }
  }
  printf("CASE %s nco %.3f %s amplitude %.0f sigma %.2f step %d dz %d leak %d gamma %d/%d loop %d raw window %d\n",
         oo.name.c_str(), oo.nco, oo.chirp ? "chirp" : "tone", oo.amplitude, oo.sigma, oo.step, oo.dead_zone, oo.leak,
         oo.gamma, oo.gamma_step, m.loop_delay, m.raw_window);
  if (oo.chirp)
    printf("CASE %s chirp %.2f to %.2f MHz in %.2f us (%.3f MHz/us, %lld groups), bins %d, judged %.2f to %.2f MHz\n",
           oo.name.c_str(), oo.f_lo, oo.f_hi, oo.chirp_us, (oo.f_hi - oo.f_lo) / oo.chirp_us, (long long)m.chirp_groups,
           oo.bins, oo.judge_lo, oo.judge_hi);
  else
    printf("CASE %s tone %.6f MHz phase %.3f\n", oo.name.c_str(), oo.tone, oo.phase);
  for (int k = 0; k < 4; k++)
    printf("CASE %s lane %d gain %.5f skew %+.3f ps\n", oo.name.c_str(), k, oo.gain[k], oo.skew_ps[k]);

  m.p_first = 16;
  i64 g = 0;
  auto run = [&](i64 count) { for (i64 last = g + count; g < last; g++) m.step(g); };
  run(64);
  if (oo.openloop > 0) {
    m.start_measure();
    m.error_power = m.sample_power = 0;
    run(oo.openloop);
    m.measuring = false;
    report("open_loop", m, true);
    printf("%s open_loop error %.1f dB below the samples\n", oo.name.c_str(), 10.0 * std::log10(m.sample_power / m.error_power));
  }
  m.adapt = true;
  run(oo.settle);
  m.start_measure();
  run(oo.window);
  m.measuring = false;
  Figures fig = report("adapted", m, false);
  double tone_spur = -999;
  if (!oo.chirp) tone_spur = tone_spurs(m, m.dft_freq);

  for (int k = 0; k < 4; k++) {
    printf("%s lane %d coefficients", oo.name.c_str(), k);
    for (int c = 0; c < NCOEF; c++) printf(" %s %lld", coef_name[c], (long long)m.coef[k][c]);
    printf(" updates %lld\n", (long long)m.update_count[k]);
  }
  i64 walk_worst[NCOEF] = {0};
  for (int k = 0; k < 4; k++)
    for (int c = 0; c < NCOEF; c++) walk_worst[c] = std::max(walk_worst[c], m.walk[k][c]);
  printf("%s walk", oo.name.c_str());
  for (int c = 0; c < NCOEF; c++) printf(" %s %lld", coef_name[c], (long long)walk_worst[c]);
  printf(" (LSB of 2^-22)\n");
  if (oo.gamma) printf("%s gamma %lld range %lld to %lld\n", oo.name.c_str(), (long long)m.gam[0], (long long)m.gam_min, (long long)m.gam_max);
  printf("SUMMARY %s spur %.1f dBc over %d bins, residual gain %.6f phase %.6f rad, tone spur %.1f dBc, walk g %lld c %lld v %lld w %lld, updates %.3f per sample\n",
         oo.name.c_str(), fig.spur_worst, fig.bins_judged, fig.gain_worst, fig.phase_worst, tone_spur,
         (long long)std::max(walk_worst[GI], walk_worst[GQ]), (long long)std::max(walk_worst[C0I], walk_worst[C0Q]),
         (long long)walk_worst[VW], (long long)walk_worst[WW], double(m.updates_seen) / (3.0 * m.groups_seen));
  return 0;
}
