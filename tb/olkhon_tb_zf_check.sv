module olkhon_tb_zf_check;

  int  errors;
  bit  quiet;            // no messages, while the check is tried on a bad stream
  real worst_weight;     // largest weight error over its bound
  real worst_weight_lsb; // largest weight error, LSB of x
  real worst_offdiag;    // largest off-diagonal |(H^H W)_ij| over its bound
  real worst_identity;   // largest |H^H W - exact| over its bound
  real largest_offdiag;  // largest off-diagonal |(H^H W)_ij| seen
  int  clipped;          // streamed parts clipped at egress from a stored weight in range

  // Loop bounds are variables so that the simulator keeps the loops rolled.
  int subbands;
  int layers;
  int antennas;

  localparam real LSB = 1.0 / 32768.0;
  localparam real FACTOR_LSB = 1.0 / 262144.0;
  localparam real CLAMP = 1.0 / 32.0;            // floor of D_j in the factor unit
  localparam real CLAMP_MARGIN = 1.0 / 16384.0;  // D_j this close to the floor may clamp either way

  initial begin
    subbands = 16;
    layers = 8;
    antennas = 32;
    errors = 0;
    quiet = 0;
    worst_weight = 0.0;
    worst_weight_lsb = 0.0;
    worst_offdiag = 0.0;
    worst_identity = 0.0;
    largest_offdiag = 0.0;
    clipped = 0;
  end

  function automatic void fail(string text);
    if (errors < 20 && !quiet) $display("ERROR: %0t weights: %s", $realtime, text);
    errors++;
  endfunction

  function automatic real magnitude(real re, real im);
    return $sqrt(re * re + im * im);
  endfunction

  function automatic longint round_half_even(longint value, int shift);
    longint q;
    longint r;
    q = value >>> shift;
    r = value - (q <<< shift);
    if (r > (longint'(1) <<< (shift - 1)) || (r == (longint'(1) <<< (shift - 1)) && q[0])) q++;
    return q;
  endfunction

  // A streamed part q of gain g that egress clipped. Every part must stream with |q| <= 32,767,
  // so -32,768 is always clipped. At 32,767 the part counts when g x exceeds 32,767.5 by more than
  // the error of the stored weight. A stored weight that may have saturated is left to the weight
  // error, so the count is of egress alone.
  function automatic bit clipped_part(int q, real x, real error, logic [31:0] gain, int scale);
    real stored_edge;
    stored_edge = 32767.5 * LSB * real'(1 << scale);
    if (q == -32768) return 1;
    if (q != 32767 || x + error >= stored_edge) return 0;
    return real'(gain) * (x - error) > 32767.5;
  endfunction

  // ERROR BOUND OF THE FIXED-POINT SOLVE
  // The lane solves L y = b, z = R y, L^H x = z. Every narrowing of y, z and x
  // is within half an LSB per part (u / sqrt 2 in magnitude). L is within
  // 2^-19 sqrt 2 of its exact value plus |C| 2^-18 from the reciprocal, and R
  // within 2^-18. To first order the errors propagate through |L^-1|, |R| and
  // |L^-H|, which we compute in double from the exact A. A layer with scale e
  // is stored to 2^(e-1) LSB of x in each part. Egress then rounds g w 2^e to
  // half an LSB, which is 2^15 / g LSB of x, so x = q / g whatever the scale.
  // A margin of 0.05 LSB covers the second-order terms and the 6-bit
  // narrowing of G.
  //
  // The double LDL clamps D_j at 1/32 as the factor unit does. Nothing else
  // is held to a range, because the rail must keep every streamed part within
  // +-32,767: a part that egress clipped is counted as an error, and the nulls
  // it costs fail the off-diagonal bound. H^H W is compared with its exact
  // value, which is I - alpha A^-1 when nothing clamps or saturates.
  function automatic void check(input logic [127:0] ingest_beats [1280], input logic [127:0] egress_beats [1024],
                                input logic [31:0] gains [8], input logic [31:0] scale_word,
                                input logic [31:0] alpha_word, input string label);
    real hr [32][8];
    real hi [32][8];
    real wr [32][8];
    real wi [32][8];
    real xr [32][8];
    real xi [32][8];
    real bound [32][8];
    int qr [32][8];
    int qi [32][8];
    real store [8];
    real ar [8][8];
    real ai [8][8];
    real lr [8][8];
    real li [8][8];
    real d [8];
    real vr [8][8];
    real vi [8][8];
    real alpha;
    real sum_re;
    real sum_im;
    real pr;
    real pi;
    real deviation;
    real limit;
    longint gram_exact;
    longint gram_word;
    int beat;
    int word;

    alpha = real'(alpha_word) / 16777216.0;
    for (int l = 0; l < layers; l++)
      store[l] = scale_word[3*l +: 3] == 0 ? 0.0 : real'(1 << scale_word[3*l +: 3]) * LSB / $sqrt(2.0);
    for (int s = 0; s < subbands; s++) begin

      // CHANNEL AND WEIGHTS OF THE SUBBAND
      for (int l = 0; l < layers; l++)
        for (int a = 0; a < antennas; a++) begin
          beat = 2 * ((8 * s + l) * 4 + a / 8) + (a % 8) / 4;
          hr[a][l] = real'($signed(ingest_beats[256 + beat][32*(a%4) +: 16])) * LSB;
          hi[a][l] = real'($signed(ingest_beats[256 + beat][32*(a%4) + 16 +: 16])) * LSB;
          qr[a][l] = int'($signed(egress_beats[beat][32*(a%4) +: 16]));
          qi[a][l] = int'($signed(egress_beats[beat][32*(a%4) + 16 +: 16]));
          if (gains[l] != 0) begin
            wr[a][l] = real'(qr[a][l]) / real'(gains[l]);
            wi[a][l] = real'(qi[a][l]) / real'(gains[l]);
          end else begin
            wr[a][l] = 0.0;
            wi[a][l] = 0.0;
          end
        end

      // GRAM BEATS AGAINST H^H H
      for (int i = 0; i < layers; i++)
        for (int j = 0; j <= i; j++)
          for (int part = 0; part < 2; part++) begin
            if (i == j && part == 1) continue;
            gram_exact = 0;
            for (int a = 0; a < antennas; a++) begin
              automatic longint ire = longint'($signed(ingest_beats[256 + 2 * ((8 * s + i) * 4 + a / 8) + (a % 8) / 4][32*(a%4) +: 16]));
              automatic longint iim = longint'($signed(ingest_beats[256 + 2 * ((8 * s + i) * 4 + a / 8) + (a % 8) / 4][32*(a%4) + 16 +: 16]));
              automatic longint jre = longint'($signed(ingest_beats[256 + 2 * ((8 * s + j) * 4 + a / 8) + (a % 8) / 4][32*(a%4) +: 16]));
              automatic longint jim = longint'($signed(ingest_beats[256 + 2 * ((8 * s + j) * 4 + a / 8) + (a % 8) / 4][32*(a%4) + 16 +: 16]));
              // conj(H_ai) H_aj
              gram_exact += part == 0 ? ire * jre + iim * jim : ire * jim - iim * jre;
            end
            gram_exact = round_half_even(gram_exact, 6);
            if (i == j) begin
              gram_word = longint'($signed(ingest_beats[16 * s + i / 4][32*(i%4) +: 32]));
            end else begin
              word = i * (i - 1) / 2 + j;
              gram_word = longint'($signed(ingest_beats[16 * s + 2 + word / 2][64*(word%2) + 32*part +: 32]));
            end
            if (gram_word != gram_exact)
              fail($sformatf("%s subband %0d: Gram beat (%0d,%0d) part %0d is %0d, H^H H gives %0d",
                             label, s, i, j, part, gram_word, gram_exact));
          end

      // A = H^H H + alpha I, lower triangle
      for (int i = 0; i < layers; i++)
        for (int j = 0; j < layers; j++) begin
          sum_re = 0.0;
          sum_im = 0.0;
          for (int a = 0; a < antennas; a++) begin
            sum_re += hr[a][i] * hr[a][j] + hi[a][i] * hi[a][j];
            sum_im += hr[a][i] * hi[a][j] - hi[a][i] * hr[a][j];
          end
          ar[i][j] = sum_re + (i == j ? alpha : 0.0);
          ai[i][j] = sum_im;
        end

      // LDL IN DOUBLE
      for (int j = 0; j < layers; j++) begin
        d[j] = ar[j][j];
        for (int k = 0; k < j; k++) d[j] -= (lr[j][k] * lr[j][k] + li[j][k] * li[j][k]) * d[k];
        if (d[j] > CLAMP - CLAMP_MARGIN && d[j] < CLAMP + CLAMP_MARGIN)
          fail($sformatf("%s subband %0d: D_%0d = %f, too close to the clamp for this check", label, s, j, d[j]));
        if (d[j] < CLAMP) d[j] = CLAMP;
        lr[j][j] = 1.0;
        li[j][j] = 0.0;
        for (int i = j + 1; i < layers; i++) begin
          sum_re = ar[i][j];
          sum_im = ai[i][j];
          for (int k = 0; k < j; k++) begin
            // L_ik conj(L_jk) D_k
            sum_re -= (lr[i][k] * lr[j][k] + li[i][k] * li[j][k]) * d[k];
            sum_im -= (li[i][k] * lr[j][k] - lr[i][k] * li[j][k]) * d[k];
          end
          lr[i][j] = sum_re / d[j];
          li[i][j] = sum_im / d[j];
        end
        for (int i = 0; i < j; i++) begin
          lr[i][j] = 0.0;
          li[i][j] = 0.0;
        end
      end

      // V = L^-1, unit lower triangular
      for (int i = 0; i < layers; i++)
        for (int j = 0; j < layers; j++) begin
          vr[i][j] = i == j ? 1.0 : 0.0;
          vi[i][j] = 0.0;
          if (i > j) begin
            sum_re = 0.0;
            sum_im = 0.0;
            for (int k = j; k < i; k++) begin
              sum_re -= lr[i][k] * vr[k][j] - li[i][k] * vi[k][j];
              sum_im -= lr[i][k] * vi[k][j] + li[i][k] * vr[k][j];
            end
            vr[i][j] = sum_re;
            vi[i][j] = sum_im;
          end
        end

      // EXACT SOLVE AND BOUND, ANTENNA BY ANTENNA
      for (int a = 0; a < antennas; a++) begin
        real yr [8];
        real yi [8];
        real zr [8];
        real zi [8];
        real sr [8];
        real si [8];
        real ey [8];
        real ez [8];
        real ex [8];
        real e_in [8];
        // y = L^-1 conj(h_a)
        for (int i = 0; i < layers; i++) begin
          yr[i] = 0.0;
          yi[i] = 0.0;
          for (int k = 0; k <= i; k++) begin
            yr[i] += vr[i][k] * hr[a][k] + vi[i][k] * hi[a][k];
            yi[i] += vi[i][k] * hr[a][k] - vr[i][k] * hi[a][k];
          end
          zr[i] = yr[i] / d[i];
          zi[i] = yi[i] / d[i];
        end
        // x = L^-H z
        for (int i = layers - 1; i >= 0; i--) begin
          sr[i] = zr[i];
          si[i] = zi[i];
          for (int k = i + 1; k < layers; k++) begin
            // conj(L_ki) x_k
            sr[i] -= lr[k][i] * sr[k] + li[k][i] * si[k];
            si[i] -= lr[k][i] * si[k] - li[k][i] * sr[k];
          end
        end
        // forward errors
        for (int i = 0; i < layers; i++) begin
          e_in[i] = i == 0 ? 0.0 : LSB / $sqrt(2.0);
          for (int k = 0; k < i; k++)
            e_in[i] += (FACTOR_LSB / $sqrt(2.0) + magnitude(lr[i][k], li[i][k]) * d[k] * FACTOR_LSB)
                       * magnitude(yr[k], yi[k]);
        end
        for (int i = 0; i < layers; i++) begin
          ey[i] = 0.0;
          for (int k = 0; k <= i; k++) ey[i] += magnitude(vr[i][k], vi[i][k]) * e_in[k];
          ez[i] = ey[i] / d[i] + LSB / $sqrt(2.0) + FACTOR_LSB * magnitude(yr[i], yi[i]);
        end
        // backward errors, through |L^-H|
        for (int i = 0; i < layers; i++) begin
          e_in[i] = ez[i] + (i == layers - 1 ? 0.0 : LSB / $sqrt(2.0));
          for (int k = i + 1; k < layers; k++)
            e_in[i] += (FACTOR_LSB / $sqrt(2.0) + magnitude(lr[k][i], li[k][i]) * d[i] * FACTOR_LSB)
                       * magnitude(sr[k], si[k]);
        end
        for (int i = 0; i < layers; i++) begin
          ex[i] = 0.0;
          for (int k = i; k < layers; k++) ex[i] += magnitude(vr[k][i], vi[k][i]) * e_in[k];
        end
        for (int l = 0; l < layers; l++) begin
          // w = conj(x)
          xr[a][l] = sr[l];
          xi[a][l] = -si[l];
          if (gains[l] == 0) continue;
          for (int part = 0; part < 2; part++) begin
            automatic int q = part == 0 ? qr[a][l] : qi[a][l];
            automatic real x = part == 0 ? xr[a][l] : xi[a][l];
            automatic real error = ex[l] + store[l] + 0.05 * LSB;
            if (clipped_part(q, x, error, gains[l], scale_word[3*l +: 3])) begin
              clipped++;
              fail($sformatf("%s subband %0d antenna %0d layer %0d: part %0d streams %0d for g x = %.1f, clipped at egress",
                             label, s, a, l, part, q, real'(gains[l]) * x));
            end
          end
          bound[a][l] = ex[l] + store[l] + 32768.0 / real'(gains[l]) * LSB / $sqrt(2.0) + 0.05 * LSB;
          deviation = magnitude(wr[a][l] - xr[a][l], wi[a][l] - xi[a][l]);
          if (deviation / bound[a][l] > worst_weight) worst_weight = deviation / bound[a][l];
          if (deviation / LSB > worst_weight_lsb) worst_weight_lsb = deviation / LSB;
          if (deviation > bound[a][l])
            fail($sformatf("%s subband %0d antenna %0d layer %0d: weight off the exact solution by %.2f LSB, bound %.2f",
                           label, s, a, l, deviation / LSB, bound[a][l] / LSB));
        end
      end

      // H^H W AGAINST ITS EXACT VALUE
      for (int j = 0; j < layers; j++) begin
        if (gains[j] == 0) continue;
        for (int i = 0; i < layers; i++) begin
          real error_sum;
          sum_re = 0.0;
          sum_im = 0.0;
          pr = 0.0;
          pi = 0.0;
          error_sum = 0.0;
          for (int a = 0; a < antennas; a++) begin
            // conj(H_ai) W_aj
            sum_re += hr[a][i] * wr[a][j] + hi[a][i] * wi[a][j];
            sum_im += hr[a][i] * wi[a][j] - hi[a][i] * wr[a][j];
            pr += hr[a][i] * xr[a][j] + hi[a][i] * xi[a][j];
            pi += hr[a][i] * xi[a][j] - hi[a][i] * xr[a][j];
            error_sum += magnitude(hr[a][i], hi[a][i]) * bound[a][j];
          end
          deviation = magnitude(sum_re - pr, sum_im - pi);
          if (deviation / error_sum > worst_identity) worst_identity = deviation / error_sum;
          if (deviation > error_sum)
            fail($sformatf("%s subband %0d: (H^H W)_%0d%0d = (%f, %f), exact (%f, %f), bound %g",
                           label, s, i, j, sum_re, sum_im, pr, pi, error_sum));
          if (i != j) begin
            limit = magnitude(pr, pi) + error_sum;
            if (magnitude(sum_re, sum_im) > largest_offdiag) largest_offdiag = magnitude(sum_re, sum_im);
            if (magnitude(sum_re, sum_im) / limit > worst_offdiag) worst_offdiag = magnitude(sum_re, sum_im) / limit;
            if (magnitude(sum_re, sum_im) > limit)
              fail($sformatf("%s subband %0d: H^H W not diagonal, |(H^H W)_%0d%0d| = %g over %g",
                             label, s, i, j, magnitude(sum_re, sum_im), limit));
          end
        end
      end
    end
  endfunction

endmodule
