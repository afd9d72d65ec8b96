`timescale 1ns/1ps

package dpd_ref_pkg;

  import dpd_pkg::TAPS;

  localparam int LATENCY = 23;
  localparam int RING_BITS = 18;
  localparam int RING = 1 << RING_BITS;

  // ARITHMETIC
  function automatic longint saturate(longint value, longint low, longint high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int clip_sample(int value);
    return (value == -32768) ? -32767 : value;
  endfunction

  function automatic int signed16(logic [15:0] bits);
    return int'($signed(bits));
  endfunction

  function automatic int signed12(logic [11:0] bits);
    return int'($signed(bits));
  endfunction

  function automatic int signed4(int value);
    int wrapped;
    wrapped = value & 15;
    return (wrapped >= 8) ? wrapped - 16 : wrapped;
  endfunction

  function automatic int scale_by_gain(int sample, int gain);
    longint product;
    product = longint'(sample) * longint'(gain) + 64'sd8192;
    return int'(saturate(product >>> 14, -32767, 32767));
  endfunction

  function automatic int grid_coordinate(longint magnitude, int shift);
    longint coordinate;
    coordinate = magnitude >> shift;
    return (coordinate > 479) ? 479 : int'(coordinate);
  endfunction

  function automatic int lerp(int low, int high, int fraction);
    return low + ((((high - low) * fraction) + 16) >>> 5);
  endfunction

  function automatic int nearest_node(int coordinate);
    return (coordinate + 16) >> 5;
  endfunction

  localparam int EPOCHS = 64;

  class dpd_model;

    // shadow state seen by firmware
    logic [71:0] page_word[4][2][256];
    bit page_known[4][2][256];
    int active_page[2];
    int shadow_gain[2][32];
    bit shadow_gain_known[2][32];
    int shadow_shift[2][3];
    bit shadow_shift_known[2];

    // configuration in force for a run of slots (an epoch)
    int epoch_count[2];
    int current_epoch[2];
    int epoch_gain[2][EPOCHS][32];
    bit epoch_gain_known[2][EPOCHS][32];
    int epoch_shift[2][EPOCHS][3];     // gain, carrier, peaking
    bit epoch_shift_known[2][EPOCHS];
    logic [71:0] epoch_word[2][EPOCHS][2][256];
    bit epoch_word_known[2][EPOCHS][2][256];

    // slot history per antenna
    int slot_i[2][RING];
    int slot_q[2][RING];
    bit slot_valid[2][RING];
    bit slot_frame[2][RING];
    int slot_epoch[2][RING];
    int slot_number[2][RING];
    bit scaled_cached[2][RING];
    int scaled_i[2][RING];
    int scaled_q[2][RING];
    bit scaled_known[2][RING];

    // window search of a commit
    bit probe_on;
    int probe_antenna;
    int probe_first;
    int probe_epoch;

    function new();
      for (int ant = 0; ant < 2; ant++) begin
        active_page[ant] = 0;
        shadow_shift_known[ant] = 0;
        for (int k = 0; k < 3; k++) shadow_shift[ant][k] = 0;
        for (int k = 0; k < 32; k++) begin
          shadow_gain[ant][k] = 0;
          shadow_gain_known[ant][k] = 0;
        end
        epoch_count[ant] = 1;
        current_epoch[ant] = 0;
        for (int e = 0; e < EPOCHS; e++) begin
          epoch_shift_known[ant][e] = 0;
          for (int k = 0; k < 3; k++) epoch_shift[ant][e][k] = 0;
          for (int k = 0; k < 32; k++) begin
            epoch_gain[ant][e][k] = 0;
            epoch_gain_known[ant][e][k] = 0;
          end
          for (int role = 0; role < 2; role++)
            for (int node = 0; node < 256; node++) begin
              epoch_word[ant][e][role][node] = '0;
              epoch_word_known[ant][e][role][node] = 0;
            end
        end
        for (int n = 0; n < RING; n++) begin
          slot_i[ant][n] = 0;
          slot_q[ant][n] = 0;
          slot_valid[ant][n] = 0;
          slot_frame[ant][n] = 0;
          slot_epoch[ant][n] = 0;
          slot_number[ant][n] = -1;
          scaled_cached[ant][n] = 0;
          scaled_i[ant][n] = 0;
          scaled_q[ant][n] = 0;
          scaled_known[ant][n] = 0;
        end
      end
      for (int branch = 0; branch < 4; branch++)
        for (int page = 0; page < 2; page++)
          for (int node = 0; node < 256; node++) begin
            page_word[branch][page][node] = '0;
            page_known[branch][page][node] = 0;
          end
      probe_on = 0;
      probe_antenna = 0;
      probe_first = 0;
      probe_epoch = 0;
    endfunction

    // FIRMWARE WRITES
    function void write_table(int branch, int a, int b, logic [71:0] word);
      int page;
      page = active_page[branch / 2] ^ 1;
      page_word[branch][page][a * 16 + b] = word;
      page_known[branch][page][a * 16 + b] = 1;
    endfunction

    function void write_gain(int ant, int entry, int value);
      shadow_gain[ant][entry] = value & 16'hFFFF;
      shadow_gain_known[ant][entry] = 1;
    endfunction

    function void write_shift(int ant, logic [31:0] value);
      shadow_shift[ant][0] = value[4:0];
      shadow_shift[ant][1] = value[12:8];
      shadow_shift[ant][2] = value[20:16];
      shadow_shift_known[ant] = 1;
    endfunction

    // A new epoch: gains and shifts from the shadow copies (or kept), tables from the active page.
    function int new_epoch(int ant, bit from_shadow);
      int last;
      int next;
      last = current_epoch[ant];
      next = epoch_count[ant];
      if (next >= EPOCHS) $fatal(1, "dpd_model: more than %0d configurations on antenna %0d", EPOCHS, ant);
      epoch_count[ant]++;
      for (int k = 0; k < 32; k++) begin
        epoch_gain[ant][next][k] = from_shadow ? shadow_gain[ant][k] : epoch_gain[ant][last][k];
        epoch_gain_known[ant][next][k] = from_shadow ? shadow_gain_known[ant][k] : epoch_gain_known[ant][last][k];
      end
      for (int k = 0; k < 3; k++) epoch_shift[ant][next][k] = from_shadow ? shadow_shift[ant][k] : epoch_shift[ant][last][k];
      epoch_shift_known[ant][next] = from_shadow ? shadow_shift_known[ant] : epoch_shift_known[ant][last];
      for (int role = 0; role < 2; role++)
        for (int node = 0; node < 256; node++) begin
          epoch_word[ant][next][role][node] = page_word[2 * ant + role][active_page[ant]][node];
          epoch_word_known[ant][next][role][node] = page_known[2 * ant + role][active_page[ant]][node];
        end
      current_epoch[ant] = next;
      return next;
    endfunction

    // Returns the new epoch; slots loaded from now on use it.
    function int commit(int ant);
      active_page[ant] ^= 1;
      return new_epoch(ant, 1);
    endfunction

    // Core reset: pages return to 0, gains and shifts stay.
    function void core_reset();
      for (int ant = 0; ant < 2; ant++) begin
        active_page[ant] = 0;
        void'(new_epoch(ant, 0));
      end
    endfunction

    function void relabel(int ant, int first, int last, int epoch);
      for (int n = first; n <= last; n++)
        if (slot_number[ant][n & (RING - 1)] == n) begin
          slot_epoch[ant][n & (RING - 1)] = epoch;
          scaled_cached[ant][n & (RING - 1)] = 0;
        end
    endfunction

    // SLOTS
    function void load_slot(int n, int ant, int sample_i, int sample_q, bit valid, bit frame);
      int index;
      index = n & (RING - 1);
      slot_i[ant][index] = valid ? clip_sample(sample_i) : 0;
      slot_q[ant][index] = valid ? clip_sample(sample_q) : 0;
      slot_valid[ant][index] = valid;
      slot_frame[ant][index] = frame;
      slot_epoch[ant][index] = current_epoch[ant];
      slot_number[ant][index] = n;
      scaled_cached[ant][index] = 0;
    endfunction

    function bit recorded(int ant, int n);
      return slot_number[ant][n & (RING - 1)] == n;
    endfunction

    function int epoch_of(int ant, int n);
      if (probe_on && ant == probe_antenna && n >= probe_first) return probe_epoch;
      return slot_epoch[ant][n & (RING - 1)];
    endfunction

    // DATAPATH
    function bit scaled(int ant, int n, output int s_i, output int s_q);
      int e;
      int index;
      longint power;
      longint gain_index;
      bit probing;
      s_i = 0;
      s_q = 0;
      if (!recorded(ant, n)) return 0;
      index = n & (RING - 1);
      probing = probe_on && ant == probe_antenna;
      if (!probing && scaled_cached[ant][index]) begin
        s_i = scaled_i[ant][index];
        s_q = scaled_q[ant][index];
        return scaled_known[ant][index];
      end
      e = epoch_of(ant, n);
      power = longint'(slot_i[ant][index]) * slot_i[ant][index] + longint'(slot_q[ant][index]) * slot_q[ant][index];
      gain_index = power >> epoch_shift[ant][e][0];
      if (gain_index > 31) gain_index = 31;
      s_i = scale_by_gain(slot_i[ant][index], epoch_gain[ant][e][gain_index]);
      s_q = scale_by_gain(slot_q[ant][index], epoch_gain[ant][e][gain_index]);
      if (!probing) begin
        scaled_cached[ant][index] = 1;
        scaled_i[ant][index] = s_i;
        scaled_q[ant][index] = s_q;
        scaled_known[ant][index] = epoch_shift_known[ant][e] && epoch_gain_known[ant][e][gain_index];
      end
      return epoch_shift_known[ant][e] && epoch_gain_known[ant][e][gain_index];
    endfunction

    function bit peaking_drive(int ant, int n, output int p_i, output int p_q);
      bit known;
      int s_i;
      int s_q;
      int sum_i;
      int sum_q;
      known = 1;
      sum_i = 2;
      sum_q = 2;
      for (int k = 0; k < 4; k++) begin
        known &= scaled(ant, n - k, s_i, s_q);
        sum_i += s_i;
        sum_q += s_q;
      end
      p_i = sum_i >>> 2;
      p_q = sum_q >>> 2;
      return known;
    endfunction

    function bit carrier_drive(int ant, int n, output int c_i, output int c_q);
      c_i = slot_i[ant][n & (RING - 1)];
      c_q = slot_q[ant][n & (RING - 1)];
      return recorded(ant, n);
    endfunction

    function bit coordinates(int ant, int n, output int coord_c, output int coord_p);
      int e;
      bit known;
      int c_i;
      int c_q;
      int p_i;
      int p_q;
      known = carrier_drive(ant, n, c_i, c_q);
      known &= peaking_drive(ant, n, p_i, p_q);
      e = epoch_of(ant, n);
      coord_c = grid_coordinate(longint'(c_i) * c_i + longint'(c_q) * c_q, epoch_shift[ant][e][1]);
      coord_p = grid_coordinate(longint'(p_i) * p_i + longint'(p_q) * p_q, epoch_shift[ant][e][2]);
      return known && epoch_shift_known[ant][e];
    endfunction

    function bit lane_output(int lane, int n, output int y_i, output int y_q);
      int e;
      bit known;
      int ant;
      int role;
      int coord_c;
      int coord_p;
      int cell_c;
      int cell_p;
      int frac_c;
      int frac_p;
      int node[4];
      longint acc_i;
      longint acc_q;
      ant = lane / 2;
      role = lane % 2;
      known = coordinates(ant, n, coord_c, coord_p);
      e = epoch_of(ant, n);
      cell_c = coord_c >> 5;
      cell_p = coord_p >> 5;
      frac_c = coord_c & 31;
      frac_p = coord_p & 31;
      node[0] = cell_c * 16 + cell_p;
      node[1] = (cell_c + 1) * 16 + cell_p;
      node[2] = cell_c * 16 + cell_p + 1;
      node[3] = (cell_c + 1) * 16 + cell_p + 1;
      for (int k = 0; k < 4; k++) known &= epoch_word_known[ant][e][role][node[k]];
      acc_i = 0;
      acc_q = 0;
      for (int m = 0; m < TAPS; m++) begin
        int coef[2];
        int d_i;
        int d_q;
        for (int part = 0; part < 2; part++) begin
          int w00;
          int w10;
          int w01;
          int w11;
          int offset;
          offset = 24 * m + 12 * part;
          w00 = signed12(epoch_word[ant][e][role][node[0]][offset +: 12]);
          w10 = signed12(epoch_word[ant][e][role][node[1]][offset +: 12]);
          w01 = signed12(epoch_word[ant][e][role][node[2]][offset +: 12]);
          w11 = signed12(epoch_word[ant][e][role][node[3]][offset +: 12]);
          coef[part] = lerp(lerp(w00, w10, frac_c), lerp(w01, w11, frac_c), frac_p);
        end
        if (role == 0) known &= carrier_drive(ant, n - m, d_i, d_q);
        else known &= peaking_drive(ant, n - m, d_i, d_q);
        acc_i += longint'(coef[0]) * d_i - longint'(coef[1]) * d_q;
        acc_q += longint'(coef[0]) * d_q + longint'(coef[1]) * d_i;
      end
      y_i = int'(saturate((acc_i + 512) >>> 10, -32767, 32767));
      y_q = int'(saturate((acc_q + 512) >>> 10, -32767, 32767));
      return known;
    endfunction

    function bit valid(int ant, int n);
      return recorded(ant, n) && slot_valid[ant][n & (RING - 1)];
    endfunction

    function bit frame(int ant, int n);
      return recorded(ant, n) && slot_frame[ant][n & (RING - 1)];
    endfunction

  endclass

  // CORRELATION PASS OVER CAPTURED WORDS
  class correlation_sums;
    longint cross_re[256];
    longint cross_im[256];
    longint energy[256];
    longint count[256];

    function new();
      clear();
    endfunction

    function void clear();
      for (int node = 0; node < 256; node++) begin
        cross_re[node] = 0;
        cross_im[node] = 0;
        energy[node] = 0;
        count[node] = 0;
      end
    endfunction

    function void pass(ref logic [127:0] capture[1024], input int source_a, input int source_b,
                       input int offset);
      int jump0;
      if (source_b == 3) source_b = 2;
      jump0 = capture[0][117:114];
      for (int m = 0; m < 1024; m++) begin
        int n;
        int node;
        int a_i;
        int a_q;
        int b_i;
        int b_q;
        int jump_m;
        if (!capture[m][123]) continue;
        jump_m = capture[m][117:114];
        if (source_b == 2) n = m + offset - signed4(jump_m - jump0);
        else n = m + offset;
        if (n < 0 || n > 1023) continue;
        if (source_b == 2) begin
          if (int'(capture[n][117:114]) != jump_m) continue;
          if (!capture[n][124]) continue;
        end else begin
          if (!capture[n][123]) continue;
        end
        node = nearest_node(capture[m][104:96]) * 16 + nearest_node(capture[m][113:105]);
        a_i = signed16(capture[m][32 * source_a +: 16]);
        a_q = signed16(capture[m][32 * source_a + 16 +: 16]);
        b_i = signed16(capture[n][32 * source_b +: 16]);
        b_q = signed16(capture[n][32 * source_b + 16 +: 16]);
        cross_re[node] += longint'(a_i) * b_i + longint'(a_q) * b_q;
        cross_im[node] += longint'(a_i) * b_q - longint'(a_q) * b_i;
        energy[node] += longint'(a_i) * a_i + longint'(a_q) * a_q;
        count[node] += 1;
      end
    endfunction
  endclass

endpackage
