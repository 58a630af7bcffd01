package echo_tile_pkg;

  typedef bit [31:0] tile_t [1024];

  // RANDOM NUMBERS
  // A private xorshift generator keeps every run identical in both simulators and is not
  // disturbed when the gate-level runs reseed $urandom.
  int unsigned random_state = 32'h2545_F491;

  function automatic void seed_random(int unsigned seed);
    random_state = seed ^ 32'h9E37_79B9;
    if (random_state == 0) begin
      random_state = 32'h2545_F491;
    end
  endfunction

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % int'(high - low + 1));
  endfunction

  function automatic bit random_percent(int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  // DESCRIPTOR
  function automatic bit [63:0] descriptor(int altitude, int nadir_x, int nadir_y, int origin,
                                           int step);
    bit [63:0] d;
    d[15:0] = altitude[15:0];
    d[25:16] = nadir_x[9:0];
    d[34:26] = nadir_y[8:0];
    d[51:35] = origin[16:0];
    d[63:52] = step[11:0];
    return d;
  endfunction

  function automatic longint isqrt(longint value);
    longint root;
    longint bit_value;
    root = 0;
    for (int b = 20; b >= 0; b--) begin
      bit_value = longint'(1) << b;
      if ((root + bit_value) * (root + bit_value) <= value) begin
        root = root + bit_value;
      end
    end
    return root;
  endfunction

  // TERRAIN TILE
  class terrain_tile;
    bit [11:0] elevation [2048];
    bit [3:0] class_id [2048];

    function new();
      for (int c = 0; c < 2048; c++) begin
        elevation[c] = 12'd0;
        class_id[c] = 4'd0;
      end
    endfunction

    function void set_cell(int col, int row, int metres, int class_value);
      elevation[row * 64 + col] = metres[11:0];
      class_id[row * 64 + col] = class_value[3:0];
    endfunction

    function void random_classes();
      for (int c = 0; c < 2048; c++) begin
        class_id[c] = 4'(random_word());
      end
    endfunction

    // Classes in patches of 4 x 4 cells, as land cover comes
    function void patch_classes();
      bit [3:0] patch [128];
      for (int p = 0; p < 128; p++) begin
        patch[p] = 4'(random_word());
      end
      for (int c = 0; c < 2048; c++) begin
        class_id[c] = patch[((c / 64) / 4) * 16 + (c % 64) / 4];
      end
    endfunction

    // Plane through base_metres at column 0, row 0, with slopes in metres per 16 cells
    function void plane(int base_metres, int slope_x, int slope_y, int roughness);
      for (int c = 0; c < 2048; c++) begin
        int metres;
        metres = base_metres + (slope_x * (c % 64)) / 16 + (slope_y * (c / 64)) / 16;
        if (roughness > 0) begin
          metres = metres + random_range(-roughness, roughness);
        end
        if (metres < 0) begin
          metres = 0;
        end
        if (metres > 4095) begin
          metres = 4095;
        end
        elevation[c] = metres[11:0];
      end
    endfunction

    function bit [31:0] word(int w);
      return {class_id[2 * w + 1], elevation[2 * w + 1], class_id[2 * w], elevation[2 * w]};
    endfunction

    function tile_t words();
      tile_t result;
      for (int w = 0; w < 1024; w++) begin
        result[w] = word(w);
      end
      return result;
    endfunction

    // Least and greatest slant range over the cells below the aircraft
    function void range_span(int altitude, int nadir_x, int nadir_y, int cell_size,
                             output int minimum, output int maximum);
      minimum = 32'h7FFF_FFFF;
      maximum = 0;
      for (int c = 0; c < 2048; c++) begin
        longint ax;
        longint ay;
        longint hx;
        longint hy;
        longint dz;
        longint range;
        ax = 16 * (c % 64) - nadir_x;
        ay = 16 * (c / 64) - nadir_y;
        if (ax < 0) ax = -ax;
        if (ay < 0) ay = -ay;
        hx = (ax * cell_size) >> 4;
        hy = (ay * cell_size) >> 4;
        dz = altitude - 8 * longint'(elevation[c]);
        if (dz <= 0) begin
          continue;
        end
        range = isqrt(hx * hx + hy * hy + dz * dz);
        if (int'(range) < minimum) minimum = int'(range);
        if (int'(range) > maximum) maximum = int'(range);
      end
    endfunction

    // Descriptor whose 512 bins just cover the tile's slant-range spread
    function bit [63:0] covering_descriptor(int altitude, int nadir_x, int nadir_y, int cell_size);
      int minimum;
      int maximum;
      int step;
      range_span(altitude, nadir_x, nadir_y, cell_size, minimum, maximum);
      step = (16 * (maximum - minimum + 1) + 511) / 512;
      if (step < 1) step = 1;
      if (step > 4095) step = 4095;
      return descriptor(altitude, nadir_x, nadir_y, minimum, step);
    endfunction
  endclass

  // CONSTRUCTED BIN PATTERNS
  // With a cell size of 0 every slant range equals dz, so the bin of a cell follows from its
  // elevation alone. At step 128 (8 du per bin), origin 8 du and an altitude of top + 1 metres,
  // a cell of elevation e falls in bin top - e.
  localparam int PATTERN_TOP = 600;

  function automatic int pattern_altitude();
    return 8 * (PATTERN_TOP + 1);
  endfunction

  function automatic bit [63:0] pattern_descriptor();
    return descriptor(pattern_altitude(), 512, 256, 8, 128);
  endfunction

  function automatic void pattern_bin(terrain_tile tile, int c, int bin);
    tile.elevation[c] = 12'(PATTERN_TOP - bin);
  endfunction

  // Runs of equal bins, 1 to 8 updates long, each run in a bin of the other parity from the
  // run before, so a word never sends two different bins to one bank
  function automatic terrain_tile streak_tile();
    terrain_tile tile;
    int c;
    int length;
    int bin;
    tile = new();
    tile.random_classes();
    c = 0;
    length = 1;
    bin = 0;
    while (c < 2048) begin
      bin = 2 * random_range(0, 255) + ((bin % 2 == 0) ? 1 : 0);
      for (int n = 0; n < length && c < 2048; n++) begin
        pattern_bin(tile, c, bin);
        c++;
      end
      length = (length % 8) + 1;
    end
    return tile;
  endfunction

  // Both cells of every word two bins apart in one bank. With one_bank set every word uses
  // the even bank, and otherwise the bank alternates from word to word.
  function automatic terrain_tile contention_tile(bit one_bank);
    terrain_tile tile;
    tile = new();
    tile.random_classes();
    for (int w = 0; w < 1024; w++) begin
      int row_value;
      int parity;
      row_value = (w * 37) % 255;
      parity = one_bank ? 0 : (w % 2);
      pattern_bin(tile, 2 * w, 2 * row_value + parity);
      pattern_bin(tile, 2 * w + 1, 2 * row_value + 2 + parity);
    end
    return tile;
  endfunction

endpackage
