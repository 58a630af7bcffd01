// Bit-exact reference model of the echo synthesizer.
package echo_model_pkg;

  class echo_model;

    // CORE REGISTERS
    bit [7:0] cell_size;
    bit [4:0] amp_shift;
    bit [15:0] speckle_seed;
    bit seed_pending;                   // reload at next spectrum pass
    bit [15:0] reflectivity[16];
    bit [15:0] gain[64];

    // TERRAIN
    bit [31:0] tile[1024];
    bit tile_complete;

    // SPECKLE STATE
    bit [15:0] lfsr;

    // STATISTICS OF THE LAST RAMP
    int cells_in_range;
    int updates_even;
    int updates_odd;
    bit [31:0] histogram[512];
    bit [31:0] spectrum[512];           // X[b] as {I, Q}
    bit [8:0] phase[512];
    bit stage_scaled[9];
    int saturations;                    // sat16 clips in the transform

    // QUARTER-WAVE TABLE
    int quarter_wave[129];

    function new();
      for (int k = 0; k <= 128; k++) begin
        quarter_wave[k] = int'(cos_table(k));
      end
      core_reset();
    endfunction

    // RESET AND REGISTER WRITES

    function void core_reset();
      cell_size = 8'd80;
      amp_shift = 5'd8;
      speckle_seed = 16'hACE1;
      seed_pending = 1'b0;
      lfsr = 16'hACE1;
      tile_complete = 1'b0;
      foreach (reflectivity[c]) begin
        reflectivity[c] = 16'd0;
      end
      foreach (gain[i]) begin
        gain[i] = 16'd0;
      end
      clear_statistics();
    endfunction

    function void write_cell_size(bit [7:0] v);
      cell_size = v;
    endfunction

    function void write_amp_shift(bit [4:0] v);
      amp_shift = v;
    endfunction

    function void write_seed(bit [15:0] v);
      speckle_seed = v;
      seed_pending = 1'b1;
    endfunction

    function void write_reflectivity(int c, bit [15:0] v);
      reflectivity[c] = v;
    endfunction

    function void write_gain(int i, bit [15:0] v);
      gain[i] = v;
    endfunction

    function void load_tile(bit [31:0] words[1024]);
      tile = words;
      tile_complete = 1'b1;
    endfunction

    // TABLES AND HELPERS

    // Built from $cos in double precision and rounded half away from zero. Every entry lies at
    // least 0.007 LSB from a rounding boundary, so double precision gives the exact table.
    static function bit [15:0] cos_table(int k);
      real angle;
      real value;
      angle = 2.0 * 3.14159265358979323846 * real'(k) / 512.0;
      value = 32767.0 * $cos(angle);
      if (value >= 0.0) begin
        return 16'($rtoi($floor(value + 0.5)));
      end
      return 16'(-$rtoi($floor(0.5 - value)));
    endfunction

    function void twiddle(bit [8:0] p, output longint cosine, output longint sine);
      int k;
      k = int'(p[6:0]);
      case (p[8:7])
        2'd0: begin
          cosine = longint'(quarter_wave[k]);
          sine = longint'(quarter_wave[128 - k]);
        end
        2'd1: begin
          cosine = -longint'(quarter_wave[128 - k]);
          sine = longint'(quarter_wave[k]);
        end
        2'd2: begin
          cosine = -longint'(quarter_wave[k]);
          sine = -longint'(quarter_wave[128 - k]);
        end
        default: begin
          cosine = longint'(quarter_wave[128 - k]);
          sine = -longint'(quarter_wave[k]);
        end
      endcase
    endfunction

    static function longint isqrt(longint value);
      longint remainder;
      longint root;
      longint place;
      remainder = value;
      root = 0;
      place = longint'(1) << 40;
      while (place > remainder) begin
        place = place >> 2;
      end
      while (place != 0) begin
        if (remainder >= root + place) begin
          remainder = remainder - (root + place);
          root = (root >> 1) + place;
        end
        else begin
          root = root >> 1;
        end
        place = place >> 2;
      end
      return root;
    endfunction

    function longint sat16(longint value);
      if (value > 32767) begin
        saturations++;
        return 32767;
      end
      if (value < -32768) begin
        saturations++;
        return -32768;
      end
      return value;
    endfunction

    static function bit [8:0] bit_reverse(bit [8:0] n);
      bit [8:0] reversed;
      for (int j = 0; j < 9; j++) begin
        reversed[j] = n[8 - j];
      end
      return reversed;
    endfunction

    static function bit outside_stage_range(longint value);
      return (value < -8192) || (value > 8191);
    endfunction

    function void clear_statistics();
      cells_in_range = 0;
      updates_even = 0;
      updates_odd = 0;
      saturations = 0;
      foreach (histogram[b]) begin
        histogram[b] = 32'd0;
        spectrum[b] = 32'd0;
        phase[b] = 9'd0;
      end
      foreach (stage_scaled[s]) begin
        stage_scaled[s] = 1'b0;
      end
    endfunction

    // INVERSE TRANSFORM

    // Takes X[k] as {I, Q} in natural order, returns the exponent and the samples in time order.
    function int inverse_transform(bit [31:0] points[512], output bit [31:0] samples[512]);
      longint point_i[512];
      longint point_q[512];
      int exponent;

      for (int k = 0; k < 512; k++) begin
        point_i[k] = longint'($signed(points[k][31:16]));
        point_q[k] = longint'($signed(points[k][15:0]));
      end
      saturations = 0;
      exponent = 0;
      for (int s = 0; s < 9; s++) begin
        int span;
        bit scaled;

        span = 256 >> s;
        scaled = 1'b0;
        for (int n = 0; n < 512; n++) begin
          if (outside_stage_range(point_i[n]) || outside_stage_range(point_q[n])) begin
            scaled = 1'b1;
          end
        end
        stage_scaled[s] = scaled;
        if (scaled) begin
          exponent++;
        end

        for (int i = 0; i < 512; i++) begin
          longint cosine;
          longint sine;
          longint sum_i;
          longint sum_q;
          longint diff_i;
          longint diff_q;
          longint product_i;
          longint product_q;

          if ((i & span) != 0) begin
            continue;
          end
          twiddle(9'((i % span) << s), cosine, sine);
          sum_i = point_i[i] + point_i[i + span];
          sum_q = point_q[i] + point_q[i + span];
          diff_i = point_i[i] - point_i[i + span];
          diff_q = point_q[i] - point_q[i + span];
          product_i = diff_i * cosine - diff_q * sine;
          product_q = diff_i * sine + diff_q * cosine;
          if (scaled) begin
            point_i[i] = sat16((sum_i + 1) >>> 1);
            point_q[i] = sat16((sum_q + 1) >>> 1);
            point_i[i + span] = sat16((product_i + 32768) >>> 16);
            point_q[i + span] = sat16((product_q + 32768) >>> 16);
          end
          else begin
            point_i[i] = sat16(sum_i);
            point_q[i] = sat16(sum_q);
            point_i[i + span] = sat16((product_i + 16384) >>> 15);
            point_q[i + span] = sat16((product_q + 16384) >>> 15);
          end
        end
      end

      // TIME ORDER
      for (int n = 0; n < 512; n++) begin
        bit [8:0] index;
        index = bit_reverse(9'(n));
        samples[n] = {16'(point_i[index]), 16'(point_q[index])};
      end
      return exponent;
    endfunction

    // RAMP

    function void run_ramp(bit [63:0] descriptor, output bit [31:0] samples[512],
                           output int exponent, output bit step_error);
      longint altitude;
      longint nadir_x;
      longint nadir_y;
      longint origin;
      longint step;
      longint size;
      longint shift;
      longint point_i;
      longint point_q;

      altitude = longint'(descriptor[15:0]);
      nadir_x = longint'(descriptor[25:16]);
      nadir_y = longint'(descriptor[34:26]);
      origin = longint'(descriptor[51:35]);
      step = longint'(descriptor[63:52]);
      size = longint'(cell_size);
      shift = longint'(amp_shift);
      step_error = (step == 0);
      clear_statistics();

      // FOOTPRINT AND HISTOGRAM
      for (int c = 0; c < 2048; c++) begin
        bit [15:0] cell_word;
        longint column;
        longint row;
        longint elevation;
        longint ax;
        longint ay;
        longint hx;
        longint hy;
        longint dz;
        longint square;
        longint range;
        longint offset;
        longint quotient;
        longint bucket;
        longint weight;
        int bin;

        cell_word = c[0] ? tile[c >> 1][31:16] : tile[c >> 1][15:0];
        column = longint'(c) % 64;
        row = longint'(c) / 64;
        elevation = longint'(cell_word[11:0]);

        ax = 16 * column - nadir_x;
        if (ax < 0) begin
          ax = -ax;
        end
        ay = 16 * row - nadir_y;
        if (ay < 0) begin
          ay = -ay;
        end
        hx = (ax * size) >> 4;
        hy = (ay * size) >> 4;

        dz = altitude - 8 * elevation;
        if (dz <= 0) begin
          continue;
        end

        square = hx * hx + hy * hy + dz * dz;
        range = isqrt(square);

        if (step == 0) begin
          continue;
        end
        offset = range - origin;
        if (offset < 0) begin
          continue;
        end
        quotient = (16 * offset) / step;
        if (quotient > 511) begin
          continue;
        end
        bin = int'(quotient);

        bucket = (64 * dz) / range;
        if (bucket > 63) begin
          bucket = 63;
        end
        weight = (longint'(reflectivity[cell_word[15:12]]) * longint'(gain[bucket[5:0]])) >> 11;

        histogram[bin] = histogram[bin] + 32'(weight);
        cells_in_range++;
        if (bin % 2 == 0) begin
          updates_even++;
        end
        else begin
          updates_odd++;
        end
      end

      // SPECTRUM
      if (seed_pending) begin
        lfsr = (speckle_seed == 16'd0) ? 16'd1 : speckle_seed;
        seed_pending = 1'b0;
      end
      for (int b = 0; b < 512; b++) begin
        bit lsb;
        longint amplitude;
        longint cosine;
        longint sine;

        lsb = lfsr[0];
        lfsr = lfsr >> 1;
        if (lsb) begin
          lfsr = lfsr ^ 16'hB400;
        end
        phase[b] = lfsr[8:0];

        amplitude = longint'(histogram[b]) >> shift;
        if (amplitude > 32767) begin
          amplitude = 32767;
        end
        twiddle(phase[b], cosine, sine);
        point_i = (amplitude * cosine + 16384) >>> 15;
        point_q = (amplitude * sine + 16384) >>> 15;
        spectrum[b] = {16'(point_i), 16'(point_q)};
      end

      // TRANSFORM
      exponent = inverse_transform(spectrum, samples);
    endfunction

  endclass

endpackage
