// Reference model of the Jimma-Tiler tile streams and ring counters
package tiler_model;

  import tiler_pkg::*;

  // node 0 configuration registers, indexed by register address
  typedef logic [3:0][15:0] config_t;

  localparam config_t CONFIG_DEFAULT = {DEFAULT_BATCH_SIZE, DEFAULT_THRESHOLD2, DEFAULT_THRESHOLD1,
                                        DEFAULT_THRESHOLD0};

  typedef struct packed {
    logic [INDEX_BITS-1:0] index;
    logic [FINE_DEPTH_BITS-1:0] fine;
    logic [1:0] bucket;
  } entry_t;

  // Primitive fields as the setup unit gives them.
  class prim_fields;
    logic signed [EDGE_A_BITS-1:0] a [3];
    logic signed [EDGE_B_BITS-1:0] b [3];
    logic signed [EDGE_C_BITS-1:0] c [3];
    logic signed [PLANE_Z0_BITS-1:0] z0;
    logic signed [PLANE_DZ_BITS-1:0] dzi;
    logic signed [PLANE_DZ_BITS-1:0] dzj;
    logic [DEPTH_BITS-1:0] zmin;
    logic [DEPTH_BITS-1:0] zmax;
    logic [INDEX_BITS-1:0] index;
    logic [BIN_COORD_BITS-1:0] xmin;
    logic [BIN_COORD_BITS-1:0] xmax;
    logic [BIN_COORD_BITS-1:0] ymin;
    logic [BIN_COORD_BITS-1:0] ymax;

    function logic [PRIM_BITS-1:0] pack();
      logic [PRIM_BITS-1:0] word;
      word = '0;
      for (int k = 0; k < 3; k++) begin
        word[SETUP_EDGE_LSB + k * EDGE_BITS +: EDGE_C_BITS] = c[k];
        word[SETUP_EDGE_LSB + k * EDGE_BITS + EDGE_C_BITS +: EDGE_B_BITS] = b[k];
        word[SETUP_EDGE_LSB + k * EDGE_BITS + EDGE_C_BITS + EDGE_B_BITS +: EDGE_A_BITS] = a[k];
      end
      word[SETUP_Z0_LSB +: PLANE_Z0_BITS] = z0;
      word[SETUP_DZI_LSB +: PLANE_DZ_BITS] = dzi;
      word[SETUP_DZJ_LSB +: PLANE_DZ_BITS] = dzj;
      word[SETUP_ZMIN_LSB +: DEPTH_BITS] = zmin;
      word[SETUP_ZMAX_LSB +: DEPTH_BITS] = zmax;
      word[SETUP_INDEX_LSB +: INDEX_BITS] = index;
      word[PRIM_XMIN_LSB +: BIN_COORD_BITS] = xmin;
      word[PRIM_XMAX_LSB +: BIN_COORD_BITS] = xmax;
      word[PRIM_YMIN_LSB +: BIN_COORD_BITS] = ymin;
      word[PRIM_YMAX_LSB +: BIN_COORD_BITS] = ymax;
      return word;
    endfunction

    function void unpack(logic [PRIM_BITS-1:0] word);
      for (int k = 0; k < 3; k++) begin
        c[k] = word[SETUP_EDGE_LSB + k * EDGE_BITS +: EDGE_C_BITS];
        b[k] = word[SETUP_EDGE_LSB + k * EDGE_BITS + EDGE_C_BITS +: EDGE_B_BITS];
        a[k] = word[SETUP_EDGE_LSB + k * EDGE_BITS + EDGE_C_BITS + EDGE_B_BITS +: EDGE_A_BITS];
      end
      z0 = word[SETUP_Z0_LSB +: PLANE_Z0_BITS];
      dzi = word[SETUP_DZI_LSB +: PLANE_DZ_BITS];
      dzj = word[SETUP_DZJ_LSB +: PLANE_DZ_BITS];
      zmin = word[SETUP_ZMIN_LSB +: DEPTH_BITS];
      zmax = word[SETUP_ZMAX_LSB +: DEPTH_BITS];
      index = word[SETUP_INDEX_LSB +: INDEX_BITS];
      xmin = word[PRIM_XMIN_LSB +: BIN_COORD_BITS];
      xmax = word[PRIM_XMAX_LSB +: BIN_COORD_BITS];
      ymin = word[PRIM_YMIN_LSB +: BIN_COORD_BITS];
      ymax = word[PRIM_YMAX_LSB +: BIN_COORD_BITS];
    endfunction

    // E_k(i, j), exact in 32 bits for corners 0 to 32
    function logic signed [31:0] edge_at(int k, int i, int j);
      logic signed [31:0] wide_a;
      logic signed [31:0] wide_b;
      logic signed [31:0] wide_c;
      logic signed [31:0] wide_i;
      logic signed [31:0] wide_j;
      wide_a = 32'(a[k]);
      wide_b = 32'(b[k]);
      wide_c = 32'(c[k]);
      wide_i = i;
      wide_j = j;
      return wide_a * wide_i + wide_b * wide_j + wide_c;
    endfunction

    // Z(i, j) in sixteenths, exact in 30 bits
    function logic signed [29:0] depth_at(int i, int j);
      logic signed [29:0] wide_z0;
      logic signed [29:0] wide_dzi;
      logic signed [29:0] wide_dzj;
      logic signed [29:0] wide_i;
      logic signed [29:0] wide_j;
      wide_z0 = 30'(z0);
      wide_dzi = 30'(dzi);
      wide_dzj = 30'(dzj);
      wide_i = 30'(i);
      wide_j = 30'(j);
      return wide_z0 + wide_dzi * wide_i + wide_dzj * wide_j;
    endfunction

    function logic [DEPTH_BITS-1:0] clamp(logic signed [25:0] value);
      if (value < $signed({6'b0, zmin}))
        return zmin;
      if (value > $signed({6'b0, zmax}))
        return zmax;
      return value[DEPTH_BITS-1:0];
    endfunction
  endclass

  function automatic logic [31:0] header_word(int x, int y, bit first, bit last);
    logic [31:0] word;
    word = '0;
    word[31:30] = WORD_HEADER;
    word[29:25] = 5'(x);
    word[24:20] = 5'(y);
    word[19] = first;
    word[18] = last;
    return word;
  endfunction

  function automatic logic [31:0] entry_word(entry_t entry);
    logic [31:0] word;
    word = '0;
    word[31:30] = WORD_ENTRY;
    word[23:22] = entry.bucket;
    word[21:16] = entry.fine;
    word[15:0] = entry.index;
    return word;
  endfunction

  function automatic logic [31:0] end_of_bin_word();
    logic [31:0] word;
    word = '0;
    word[31:30] = WORD_END_OF_BIN;
    return word;
  endfunction

  // Whole-block model. A batch is computed at once from its configuration and primitive words, in the order
  // of the interface document; the counters accumulate from the last core reset.
  class tiler_model;

    // expected stream of each slice, appended batch by batch
    logic [31:0] stream [SLICES][$];

    // counters since the core reset, not wrapped
    int unsigned top_updates;
    int unsigned top_batches;
    int unsigned slice_updates [SLICES];
    int unsigned slice_culled [SLICES];
    int unsigned slice_skipped [SLICES];
    int unsigned slice_words [SLICES];
    int unsigned slice_passes [SLICES];
    int unsigned slice_entries [SLICES];
    int unsigned last_pass_entries [SLICES];

    // sound lower bounds of the cycle counters
    int unsigned binning_cycles_min;
    int unsigned readout_cycles_min [SLICES];

    // bin state of the batch in progress
    logic [DEPTH_BITS-1:0] bound [SLICES][256];
    entry_t list [SLICES][256][4][$];

    // batch parameters
    int width;
    int height;
    logic [THRESHOLD_BITS-1:0] threshold [3];

    function new();
      core_reset();
    endfunction

    // State after a core reset and the initial clear, which counts as a pass.
    function void core_reset();
      top_updates = 0;
      top_batches = 0;
      binning_cycles_min = 0;
      for (int s = 0; s < SLICES; s++) begin
        stream[s].delete();
        slice_updates[s] = 0;
        slice_culled[s] = 0;
        slice_skipped[s] = 0;
        slice_words[s] = 0;
        slice_passes[s] = 1;
        slice_entries[s] = 0;
        last_pass_entries[s] = 0;
        readout_cycles_min[s] = 0;
      end
    endfunction

    function void clear_bins();
      for (int s = 0; s < SLICES; s++) begin
        for (int address = 0; address < 256; address++) begin
          bound[s][address] = DEPTH_FAR;
          for (int k = 0; k < 4; k++)
            list[s][address][k].delete();
        end
      end
    endfunction

    function int bucket_of(logic [DEPTH_BITS-1:0] near);
      if (near >= {threshold[2], 4'h0})
        return 3;
      if (near >= {threshold[1], 4'h0})
        return 2;
      if (near >= {threshold[0], 4'h0})
        return 1;
      return 0;
    endfunction

    // One update of bin (x, y) in slice s.
    function void update(int s, int x, int y, prim_fields prim);
      bit full;
      logic signed [29:0] z;
      logic signed [29:0] z_low;
      logic signed [29:0] z_high;
      logic signed [25:0] low;
      logic signed [25:0] high;
      logic [DEPTH_BITS-1:0] near;
      logic [DEPTH_BITS-1:0] far;
      int address;
      entry_t entry;

      // coverage and depth range over the four corners
      full = 1;
      z_low = prim.depth_at(x, y);
      z_high = z_low;
      for (int corner = 0; corner < 4; corner++) begin
        int i;
        int j;
        i = x + corner % 2;
        j = y + corner / 2;
        for (int k = 0; k < 3; k++)
          if (prim.edge_at(k, i, j) < 0)
            full = 0;
        z = prim.depth_at(i, j);
        if (z < z_low)
          z_low = z;
        if (z > z_high)
          z_high = z;
      end
      low = 26'(z_low >>> 4);
      high = 26'((z_high + 30'sd15) >>> 4);
      near = prim.clamp(low);
      far = prim.clamp(high);

      slice_updates[s]++;
      top_updates++;
      address = (y / 2) * 16 + x / 2;

      // cull, then prepend and lower the bound
      if (near > bound[s][address]) begin
        slice_culled[s]++;
        return;
      end
      slice_entries[s]++;
      entry.index = prim.index;
      entry.fine = near[DEPTH_BITS-1 -: FINE_DEPTH_BITS];
      entry.bucket = 2'(bucket_of(near));
      list[s][address][entry.bucket].push_front(entry);
      if (full && far < bound[s][address])
        bound[s][address] = far;
    endfunction

    // Readout of one pass in slice s; the bound stays. SKIPPED counts the entries that the walker leaves out
    // one by one for their fine depth, not those of a bucket left out whole, because the throughput figure
    // (WORDS + SKIPPED) / READOUT_CYCLES counts one word or skipped entry per cycle.
    function void read_out(int s, bit first, bit last);
      int sx;
      int sy;
      int words;
      sx = s % 2;
      sy = s / 2;
      words = 0;
      for (int address = 0; address < 256; address++) begin
        int x;
        int y;
        logic [DEPTH_BITS-1:0] limit;
        x = (address % 16) * 2 + sx;
        y = (address / 16) * 2 + sy;
        limit = bound[s][address];
        if (x < width && y < height) begin
          stream[s].push_back(header_word(x, y, first, last));
          words++;
          for (int k = 0; k < 4; k++) begin
            bit skip_bucket;
            skip_bucket = k >= 1 && {threshold[k-1], 4'h0} > limit;
            for (int n = 0; n < list[s][address][k].size(); n++) begin
              entry_t entry;
              entry = list[s][address][k][n];
              if (skip_bucket) begin
                continue;
              end else if ({entry.fine, 14'h0} > limit) begin
                slice_skipped[s]++;
              end else begin
                stream[s].push_back(entry_word(entry));
                words++;
              end
            end
          end
          stream[s].push_back(end_of_bin_word());
          words++;
        end
        for (int k = 0; k < 4; k++)
          list[s][address][k].delete();
      end
      slice_words[s] += words;
      readout_cycles_min[s] += words;
      slice_passes[s]++;
      last_pass_entries[s] = slice_entries[s];
      slice_entries[s] = 0;
    endfunction

    function void end_pass(bit first, bit last);
      for (int s = 0; s < SLICES; s++)
        read_out(s, first, last);
    endfunction

    // Runs one batch; configuration as the core holds it when the first primitive is accepted.
    function void run_batch(config_t configuration, logic [PRIM_BITS-1:0] words [$]);
      int count [SLICES];
      bit first;
      int busy_windows;

      width = int'(configuration[REG_BATCH_SIZE][4:0]) + 1;
      height = int'(configuration[REG_BATCH_SIZE][9:5]) + 1;
      for (int k = 0; k < 3; k++)
        threshold[k] = configuration[k];
      clear_bins();
      for (int s = 0; s < SLICES; s++)
        count[s] = 0;
      first = 1;
      busy_windows = 0;

      foreach (words[p]) begin
        prim_fields prim;
        prim = new();
        prim.unpack(words[p]);
        for (int oy = int'(prim.ymin); oy <= int'(prim.ymax); oy += 2) begin
          for (int ox = int'(prim.xmin); ox <= int'(prim.xmax); ox += 2) begin
            bit [SLICES-1:0] mask;
            int bin_x [SLICES];
            int bin_y [SLICES];
            bit cut;

            // touch test of the window
            for (int s = 0; s < SLICES; s++) begin
              int x;
              int y;
              bit touched;
              x = ox + ((s % 2) ^ (ox % 2));
              y = oy + ((s / 2) ^ (oy % 2));
              bin_x[s] = x;
              bin_y[s] = y;
              touched = x >= int'(prim.xmin) && x <= int'(prim.xmax);
              touched &= y >= int'(prim.ymin) && y <= int'(prim.ymax);
              touched &= x < width && y < height;
              for (int k = 0; k < 3; k++) begin
                int i;
                int j;
                i = x + (prim.a[k] > 0 ? 1 : 0);
                j = y + (prim.b[k] > 0 ? 1 : 0);
                if (prim.edge_at(k, i, j) < 0)
                  touched = 0;
              end
              mask[s] = touched;
            end
            if (mask == 0)
              continue;

            // pass cut before a window that would overfill a slice
            cut = 0;
            for (int s = 0; s < SLICES; s++)
              if (mask[s] && count[s] + 1 > ENTRIES)
                cut = 1;
            if (cut) begin
              end_pass(first, 0);
              binning_cycles_min += busy_windows;
              busy_windows = 0;
              first = 0;
              for (int s = 0; s < SLICES; s++)
                count[s] = 0;
            end

            busy_windows++;
            for (int s = 0; s < SLICES; s++) begin
              if (mask[s]) begin
                count[s]++;
                update(s, bin_x[s], bin_y[s], prim);
              end
            end
          end
        end
      end

      // prim_last ends the pass and the batch, and the bounds return to far
      end_pass(first, 1);
      binning_cycles_min += busy_windows;
      top_batches++;
      clear_bins();
    endfunction

  endclass

endpackage
