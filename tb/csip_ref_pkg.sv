// Transaction-level reference of the csip arithmetic and history, for the testbench
package csip_ref_pkg;

  // Every function is kept out of line, because Verilator otherwise unrolls the transforms into
  // each caller and the C++ build takes hours.

  typedef struct {
    longint re;
    longint im;
  } cplx_t;

  // Arithmetic helpers

  function automatic longint rnd(longint v, int s);
    /* verilator no_inline_task */
    longint half;
    half = longint'(1) <<< (s - 1);
    return (v + half) >>> s;
  endfunction

  function automatic longint sat16(longint v);
    /* verilator no_inline_task */
    if (v > 32767)
      return 32767;
    if (v < -32768)
      return -32768;
    return v;
  endfunction

  function automatic cplx_t cx(longint re, longint im);
    /* verilator no_inline_task */
    cplx_t r;
    r.re = re;
    r.im = im;
    return r;
  endfunction

  function automatic cplx_t cadd(cplx_t a, cplx_t b);
    /* verilator no_inline_task */
    return cx(a.re + b.re, a.im + b.im);
  endfunction

  function automatic cplx_t csub(cplx_t a, cplx_t b);
    /* verilator no_inline_task */
    return cx(a.re - b.re, a.im - b.im);
  endfunction

  function automatic cplx_t cmul(cplx_t a, cplx_t b);
    /* verilator no_inline_task */
    return cx(a.re * b.re - a.im * b.im, a.re * b.im + a.im * b.re);
  endfunction

  // conj(a) * b
  function automatic cplx_t cmulc(cplx_t a, cplx_t b);
    /* verilator no_inline_task */
    return cx(a.re * b.re + a.im * b.im, a.re * b.im - a.im * b.re);
  endfunction

  // a * (-j)^m
  function automatic cplx_t rotj(cplx_t a, int m);
    /* verilator no_inline_task */
    case (m & 3)
      0: return a;
      1: return cx(a.im, -a.re);
      2: return cx(-a.re, -a.im);
      default: return cx(-a.im, a.re);
    endcase
  endfunction

  function automatic cplx_t neg_if(cplx_t a, int flag);
    /* verilator no_inline_task */
    if (flag != 0)
      return cx(-a.re, -a.im);
    return a;
  endfunction

  function automatic cplx_t r14(cplx_t a);
    /* verilator no_inline_task */
    return cx(rnd(a.re, 14), rnd(a.im, 14));
  endfunction

  function automatic cplx_t sat_rnd(cplx_t a, int s);
    /* verilator no_inline_task */
    return cx(sat16(rnd(a.re, s)), sat16(rnd(a.im, s)));
  endfunction

  // Twiddles, e^(-j 2 pi m / 32) in 2.14

  function automatic cplx_t t32(int m);
    /* verilator no_inline_task */
    real angle;
    angle = 2.0 * 3.14159265358979323846 * real'(m % 32) / 32.0;
    return cx(longint'(16384.0 * $cos(angle)), -longint'(16384.0 * $sin(angle)));
  endfunction

  function automatic cplx_t t16(int m);
    /* verilator no_inline_task */
    return t32(2 * (m % 16));
  endfunction

  // Samples in beats

  function automatic cplx_t unpack_sample(logic [31:0] word);
    /* verilator no_inline_task */
    return cx(longint'($signed(word[15:0])), longint'($signed(word[31:16])));
  endfunction

  function automatic logic [31:0] pack_sample(cplx_t v);
    /* verilator no_inline_task */
    logic [15:0] re;
    logic [15:0] im;
    re = v.re[15:0];
    im = v.im[15:0];
    return {im, re};
  endfunction

  // 16-point beam DFT, radix 2^2

  function automatic void dft16(input cplx_t x[16], output cplx_t y[16]);
    /* verilator no_inline_task */
    cplx_t h[4][2][2];
    cplx_t g;
    cplx_t a;
    for (int n3 = 0; n3 < 4; n3++)
      for (int k1 = 0; k1 < 2; k1++)
        for (int k2 = 0; k2 < 2; k2++) begin
          g = cx(0, 0);
          for (int n1 = 0; n1 < 2; n1++)
            for (int n2 = 0; n2 < 2; n2++)
              g = cadd(g, rotj(neg_if(x[8 * n1 + 4 * n2 + n3], n1 * k1), n2 * (k1 + 2 * k2)));
          h[n3][k1][k2] = r14(cmul(t16((n3 * (k1 + 2 * k2)) % 16), g));
        end
    for (int k1 = 0; k1 < 2; k1++)
      for (int k2 = 0; k2 < 2; k2++)
        for (int k3 = 0; k3 < 4; k3++) begin
          a = cx(0, 0);
          for (int n3 = 0; n3 < 4; n3++)
            a = cadd(a, rotj(h[n3][k1][k2], n3 * k3));
          y[k1 + 2 * k2 + 4 * k3] = sat_rnd(a, 4);
        end
  endfunction

  // 32-point delay DFT, radix 2^2 then 8 points

  function automatic void dft32(input cplx_t x[32], output cplx_t z[32]);
    /* verilator no_inline_task */
    cplx_t h[8][2][2];
    cplx_t h2[2][2][2];
    cplx_t g;
    cplx_t d;
    for (int k1 = 0; k1 < 2; k1++)
      for (int k2 = 0; k2 < 2; k2++) begin
        for (int np = 0; np < 8; np++) begin
          g = cx(0, 0);
          for (int n1 = 0; n1 < 2; n1++)
            for (int n2 = 0; n2 < 2; n2++)
              g = cadd(g, rotj(neg_if(x[16 * n1 + 8 * n2 + np], n1 * k1), n2 * (k1 + 2 * k2)));
          h[np][k1][k2] = r14(cmul(t32((np * (k1 + 2 * k2)) % 32), g));
        end
        for (int m3 = 0; m3 < 2; m3++)
          for (int q1 = 0; q1 < 2; q1++)
            for (int q2 = 0; q2 < 2; q2++) begin
              g = cx(0, 0);
              for (int m1 = 0; m1 < 2; m1++)
                for (int m2 = 0; m2 < 2; m2++)
                  g = cadd(g, rotj(neg_if(h[4 * m1 + 2 * m2 + m3][k1][k2], m1 * q1), m2 * (q1 + 2 * q2)));
              h2[m3][q1][q2] = r14(cmul(t32((4 * m3 * (q1 + 2 * q2)) % 32), g));
            end
        for (int q1 = 0; q1 < 2; q1++)
          for (int q2 = 0; q2 < 2; q2++)
            for (int q3 = 0; q3 < 2; q3++) begin
              d = cadd(h2[0][q1][q2], neg_if(h2[1][q1][q2], q3));
              z[k1 + 2 * k2 + 4 * (q1 + 2 * q2 + 4 * q3)] = sat_rnd(d, 5);
            end
      end
  endfunction

  // Snapshot to the 512 windowed coefficients

  function automatic void snapshot_coefs(input logic [63:0] beats[1024], input int d0,
                                         output cplx_t coef[512]);
                                           /* verilator no_inline_task */
    cplx_t beam[32][2][2][16];
    cplx_t x16[16];
    cplx_t y16[16];
    cplx_t x32[32];
    cplx_t z32[32];
    for (int sb = 0; sb < 32; sb++)
      for (int rx = 0; rx < 2; rx++)
        for (int pol = 0; pol < 2; pol++) begin
          for (int p = 0; p < 16; p++)
            x16[p] = unpack_sample(beats[(sb * 2 + rx) * 16 + p][32 * pol +: 32]);
          dft16(x16, y16);
          for (int b = 0; b < 16; b++)
            beam[sb][rx][pol][b] = y16[b];
        end
    for (int b = 0; b < 16; b++)
      for (int rx = 0; rx < 2; rx++)
        for (int pol = 0; pol < 2; pol++) begin
          for (int sb = 0; sb < 32; sb++)
            x32[sb] = beam[sb][rx][pol][b];
          dft32(x32, z32);
          for (int t = 0; t < 8; t++)
            coef[((b * 2 + rx) * 8 + t) * 2 + pol] = z32[(d0 + t) % 32];
        end
  endfunction

  // NLMS step for one coefficient; x[0] is the current slot

  function automatic int floor_log2(longint v);
    /* verilator no_inline_task */
    int l;
    l = 0;
    while ((v >> (l + 1)) != 0)
      l++;
    return l;
  endfunction

  function automatic cplx_t nlms(input cplx_t x[12], inout cplx_t w[8], input int mu);
    /* verilator no_inline_task */
    cplx_t acc;
    cplx_t e;
    cplx_t u;
    cplx_t inc;
    longint power;
    int shift;

    acc = cx(0, 0);
    for (int i = 0; i < 8; i++)
      acc = cadd(acc, cmulc(w[i], x[4 + i]));
    e = cx(sat16(x[0].re - rnd(acc.re, 13)), sat16(x[0].im - rnd(acc.im, 13)));

    power = 0;
    for (int i = 0; i < 8; i++)
      power += x[4 + i].re * x[4 + i].re + x[4 + i].im * x[4 + i].im;

    if (power != 0) begin
      shift = mu + floor_log2(power) - 13;
      for (int i = 0; i < 8; i++) begin
        u = cmulc(e, x[4 + i]);
        if (shift > 0)
          inc = cx(rnd(u.re, shift), rnd(u.im, shift));
        else
          inc = cx(u.re <<< (-shift), u.im <<< (-shift));
        w[i] = cx(sat16(w[i].re + inc.re), sat16(w[i].im + inc.im));
      end
    end

    acc = cx(0, 0);
    for (int i = 0; i < 8; i++)
      acc = cadd(acc, cmulc(w[i], x[i]));
    return sat_rnd(acc, 13);
  endfunction

  // History, weights and restart

  class predictor;
    cplx_t history[12][512];
    cplx_t weight[512][8];
    int fill;
    int history_d0;
    bit restart_pending;
    int restarts;

    function new();
      /* verilator no_inline_task */
      clear();
    endfunction

    function void clear();
      /* verilator no_inline_task */
      for (int k = 0; k < 12; k++)
        for (int c = 0; c < 512; c++)
          history[k][c] = cx(0, 0);
      for (int c = 0; c < 512; c++)
        for (int i = 0; i < 8; i++)
          weight[c][i] = cx(0, 0);
      fill = 0;
      history_d0 = -1;
      restart_pending = 0;
    endfunction

    function void request_restart();
      /* verilator no_inline_task */
      restart_pending = 1;
    endfunction

    // The restart runs once earlier slots are done, so in slot order it lands here.
    function void push(input logic [63:0] beats[1024], input int d0, input int mu,
                       output cplx_t coef[512], output cplx_t prediction[512]);
                         /* verilator no_inline_task */
      cplx_t x[12];
      cplx_t w[8];
      if (restart_pending || (history_d0 >= 0 && history_d0 != d0)) begin
        clear();
        restarts++;
      end
      if (history_d0 < 0)
        history_d0 = d0;

      snapshot_coefs(beats, d0, coef);
      for (int k = 11; k > 0; k--)
        history[k] = history[k - 1];
      for (int c = 0; c < 512; c++)
        history[0][c] = coef[c];
      if (fill < 12)
        fill++;

      for (int c = 0; c < 512; c++) begin
        for (int k = 0; k < 12; k++)
          x[k] = history[k][c];
        w = weight[c];
        prediction[c] = nlms(x, w, mu);
        weight[c] = w;
      end
    endfunction

    function int visible_fill();
      /* verilator no_inline_task */
      return restart_pending ? 0 : fill;
    endfunction
  endclass

  // Snapshots and their stimulus

  class snapshot;
    logic [63:0] beat[];
    int last_at;

    function new(int length = 1024);
      beat = new[length];
      last_at = length - 1;
    endfunction
  endclass

  function automatic logic [15:0] part16(real v);
    /* verilator no_inline_task */
    longint r;
    r = longint'(v);
    if (r > 32767)
      r = 32767;
    if (r < -32768)
      r = -32768;
    return r[15:0];
  endfunction

  // A few plane waves, each with its own beam, delay and Doppler shift, plus uniform noise
  class stimulus;
    int paths = 3;
    real amplitude[4] = '{7000.0, 5000.0, 3500.0, 2500.0};
    real beam[4] = '{2.0, 9.35, 5.6, 13.1};
    real delay[4] = '{1.0, 3.4, 5.7, 2.2};
    real doppler_shift[4] = '{0.031, -0.047, 0.072, -0.013};
    real phase[4] = '{0.1, 0.7, 0.35, 0.9};
    int noise_amplitude = 0;
    int window_offset = 0;

    function snapshot doppler(int n);
      snapshot frame;
      real pi2;
      real re;
      real im;
      real angle;
      frame = new;
      pi2 = 2.0 * 3.14159265358979323846;
      for (int sb = 0; sb < 32; sb++)
        for (int rx = 0; rx < 2; rx++)
          for (int p = 0; p < 16; p++)
            for (int pol = 0; pol < 2; pol++) begin
              re = 0.0;
              im = 0.0;
              for (int k = 0; k < paths; k++) begin
                angle = pi2 * (beam[k] * p / 16.0 + (delay[k] + window_offset) * sb / 32.0
                               + doppler_shift[k] * n + phase[k] + 0.37 * rx * (k + 1) + 0.21 * pol * (k + 2));
                re += amplitude[k] * $cos(angle);
                im += amplitude[k] * $sin(angle);
              end
              if (noise_amplitude > 0) begin
                re += real'($urandom_range(0, 2 * noise_amplitude)) - noise_amplitude;
                im += real'($urandom_range(0, 2 * noise_amplitude)) - noise_amplitude;
              end
              frame.beat[(sb * 2 + rx) * 16 + p][32 * pol +: 32] = {part16(im), part16(re)};
            end
      return frame;
    endfunction

    // Every port and subband carries one sample per receive antenna and polarization, so only
    // beam 0 at delay 0 is nonzero and it carries that sample exactly.
    function snapshot flat(cplx_t value[2][2]);
      snapshot frame;
      frame = new;
      for (int sb = 0; sb < 32; sb++)
        for (int rx = 0; rx < 2; rx++)
          for (int p = 0; p < 16; p++)
            frame.beat[(sb * 2 + rx) * 16 + p] = {pack_sample(value[rx][1]), pack_sample(value[rx][0])};
      return frame;
    endfunction
  endclass

endpackage
