`timescale 1ns/1ps

module cpr_tb;

  localparam int TILE_PIXELS = 4096;
  localparam int SLOTS = 32;
  localparam int ERROR_LIMIT = 10;
  localparam int TAIL_CYCLES = 64;
  localparam int CLEAR_PASS_CYCLES = 128;
  localparam int INTERLOCK_LAST_BEAT = 240;
  localparam int POLL_LIMIT = 200;
  localparam int ACCESS_LIMIT = 32;
  localparam real CFG_PERIOD = 10.0;
  localparam real CFG_OFFSET = 3.7;

  // tile states
  localparam int TILE_IDLE = 0;
  localparam int TILE_OPEN = 1;
  localparam int TILE_STORED = 2;
  localparam int TILE_DRAINED = 3;
  localparam int TILE_DROPPED = 4;

  // event conditions
  localparam int WHEN_NOW = 0;
  localparam int WHEN_AT = 1;
  localparam int WHEN_BEAT = 2;
  localparam int WHEN_SBEAT = 3;

  // register operations
  localparam int OP_WRITE = 0;
  localparam int OP_READ = 1;
  localparam int OP_POLL = 2;
  localparam int OP_IDLE = 3;

  // ports
  logic gpu_clk;
  logic gpu_rst_n;
  logic cfg_clk;
  logic cfg_rst_n;
  logic frag_valid;
  wire frag_ready;
  logic frag_store;
  logic [1:0] frag_lane_valid;
  logic [255:0] frag_color;
  logic [127:0] frag_coverage;
  logic [11:0] frag_x;
  logic [11:0] frag_y;
  logic [7:0] frag_rate;
  logic rate_valid;
  wire rate_ready;
  logic [127:0] rate_data;
  logic reg_req;
  logic reg_we;
  logic [3:0] reg_addr;
  logic [31:0] reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire store_valid;
  wire store_last;
  wire [511:0] store_data;
  logic store_ready;
  wire [19:0] scan_out;

  idrija_cpr dut (
    .gpu_clk(gpu_clk),
    .gpu_rst_n(gpu_rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .frag_valid(frag_valid),
    .frag_ready(frag_ready),
    .frag_store(frag_store),
    .frag_lane_valid(frag_lane_valid),
    .frag_color(frag_color),
    .frag_coverage(frag_coverage),
    .frag_x(frag_x),
    .frag_y(frag_y),
    .frag_rate(frag_rate),
    .rate_valid(rate_valid),
    .rate_ready(rate_ready),
    .rate_data(rate_data),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .store_valid(store_valid),
    .store_last(store_last),
    .store_data(store_data),
    .store_ready(store_ready),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  // run settings
  string test_name;
  string scenario_name;
  real gpu_period;
  int watchdog_cycles;
  bit figures_on;
  int measure_tile;
  int errors;
  int tile_count;

  // fragment beats
  int f_line[$];
  int f_tile[$];
  int f_gap[$];
  bit f_store[$];
  bit [1:0] f_lane_valid[$];
  bit [11:0] f_x[$];
  bit [11:0] f_y[$];
  bit [7:0] f_rate[$];
  bit [255:0] f_color[$];
  bit [127:0] f_coverage[$];

  // rate beats
  int r_tile[$];
  int r_half[$];
  int r_gap[$];
  bit [127:0] r_data[$];

  // store_ready pauses
  int s_after[$];
  int s_low[$];

  // register accesses
  int c_line[$];
  int c_when[$];
  int c_when_count[$];
  int c_op[$];
  bit [3:0] c_addr[$];
  bit [31:0] c_data[$];
  bit [31:0] c_mask[$];

  // resets
  int x_line[$];
  int x_when[$];
  int x_when_count[$];
  bit x_gpu[$];
  bit x_cfg[$];
  int x_length[$];

  // expected images and per-tile state
  bit [31:0] expected[];
  bit [63:0] rows_seen[];
  bit [255:0] tile_record[];
  bit [1:0] tile_record_halves[];
  int tile_state[];
  int tile_first_edge[];
  int tile_last_quad_edge[];
  int tile_first_store_edge[];

  // written register set, and the sets that may be in force
  bit written_rate_enable;
  bit [2:0] written_mode;
  bit candidate_rate_enable[$];
  bit [2:0] candidate_mode[$];
  int k_checked;
  int k_skipped;

  // gpu side state
  int gpu_edge;
  int frag_accepted;
  int rate_accepted;
  int store_transfers;
  bit reset_started;
  bit initial_reset;
  bit gpu_rst_hold;
  bit cfg_rst_hold;
  int gpu_rst_length;
  int cfg_rst_length;
  int gpu_rst_edges;
  int cfg_rst_edges;
  int gpu_release_edge;
  int xi;

  int fi;
  bit frag_offering;
  int frag_gap_left;

  int ri;
  bit rate_offering;
  int rate_gap_left;

  int si;
  int store_low_left;

  bit open_rate_enable[$];
  bit [2:0] open_mode[$];
  int ready_low_until;
  int ready_low_beat;
  int ready_low_pieces;
  int interlock_tile;

  int drain_queue[$];
  int drain_beat;
  bit store_waiting;
  bit store_held_last;
  bit [511:0] store_held_data;
  int tiles_drained;
  int tiles_dropped;
  bit figures_printed;

  bit ending;
  int tail_left;

  // cfg side state
  int cfg_edge;
  int ci;
  bit access_busy;
  int access_cycles;
  bit poll_active;
  int poll_start;
  int idle_left;
  bit registers_done;
  bit req_before;
  bit ack_before;
  bit ack_rule_on;
  int write_edge;

  // scenario reader
  string words[$];
  int line_number;
  bit parse_failed;

  function automatic void stop_run();
    $display("BENCH FAIL");
    $error("cpr_tb: %0d check(s) failed in run %s", errors, test_name);
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR gpu cycle %0d (%0.1f ns): %s", gpu_edge, $realtime, message);
    if (errors >= ERROR_LIMIT)
      stop_run();
  endfunction

  function automatic void parse_error(string message);
    if (!parse_failed && line_number > 0)
      $display("ERROR tests/cases/%s.scn line %0d: %s", test_name, line_number, message);
    else if (!parse_failed)
      $display("ERROR tests/cases/%s.scn: %s", test_name, message);
    parse_failed = 1;
  endfunction

  function automatic void split_words(string line);
    int start;
    byte c;
    words.delete();
    start = -1;
    for (int i = 0; i <= line.len(); i++) begin
      c = (i < line.len()) ? line.getc(i) : 8'h20;
      if (c == 8'h20 || c == 8'h09 || c == 8'h0a || c == 8'h0d) begin
        if (start >= 0)
          words.push_back(line.substr(start, i - 1));
        start = -1;
      end else if (start < 0) begin
        start = i;
      end
    end
  endfunction

  function automatic bit decimal(string word, output longint value);
    byte c;
    value = 0;
    if (word.len() == 0 || word.len() > 12)
      return 0;
    for (int i = 0; i < word.len(); i++) begin
      c = word.getc(i);
      if (c < 8'h30 || c > 8'h39)
        return 0;
      value = value * 10 + (c - 8'h30);
    end
    return 1;
  endfunction

  function automatic bit hexadecimal(string word, int min_digits, int max_digits, output bit [127:0] value);
    byte c;
    int digit;
    value = 0;
    if (word.len() < min_digits || word.len() > max_digits)
      return 0;
    for (int i = 0; i < word.len(); i++) begin
      c = word.getc(i);
      if (c >= 8'h30 && c <= 8'h39)
        digit = c - 8'h30;
      else if (c >= 8'h61 && c <= 8'h66)
        digit = c - 8'h61 + 10;
      else if (c >= 8'h41 && c <= 8'h46)
        digit = c - 8'h41 + 10;
      else
        return 0;
      value = {value[123:0], digit[3:0]};
    end
    return 1;
  endfunction

  function automatic int field_dec(int index, int low, int high);
    longint value;
    if (index >= words.size() || !decimal(words[index], value) || value < low || value > high) begin
      parse_error($sformatf("field %0d: expected a decimal number from %0d to %0d", index + 1, low, high));
      return 0;
    end
    return int'(value);
  endfunction

  function automatic bit [127:0] field_hex(int index, int min_digits, int max_digits);
    bit [127:0] value;
    if (index >= words.size() || !hexadecimal(words[index], min_digits, max_digits, value)) begin
      parse_error($sformatf("field %0d: expected %0d to %0d hex digits", index + 1, min_digits, max_digits));
      return 0;
    end
    return value;
  endfunction

  function automatic void field_when(int index, output int kind, output int count);
    string word;
    longint value;
    kind = WHEN_NOW;
    count = 0;
    if (index >= words.size()) begin
      parse_error("missing WHEN field");
      return;
    end
    word = words[index];
    if (word == "now")
      return;
    if (word.len() > 3 && word.substr(0, 2) == "at:" && decimal(word.substr(3, word.len() - 1), value)) begin
      kind = WHEN_AT;
      count = int'(value);
    end else if (word.len() > 5 && word.substr(0, 4) == "beat:" && decimal(word.substr(5, word.len() - 1), value)) begin
      kind = WHEN_BEAT;
      count = int'(value);
    end else if (word.len() > 6 && word.substr(0, 5) == "sbeat:" && decimal(word.substr(6, word.len() - 1), value)) begin
      kind = WHEN_SBEAT;
      count = int'(value);
    end else begin
      parse_error($sformatf("bad WHEN '%s'", word));
    end
  endfunction

  function automatic void expect_words(int count);
    if (words.size() != count)
      parse_error($sformatf("%s line has %0d fields, expected %0d", words[0], words.size(), count));
  endfunction

  function automatic void grow_tiles(int tile);
    int old_count;
    if (tile + 1 > tile_count)
      tile_count = tile + 1;
    if (tile_count > rows_seen.size()) begin
      old_count = rows_seen.size();
      expected = new[tile_count * TILE_PIXELS](expected);
      rows_seen = new[tile_count](rows_seen);
      for (int t = old_count; t < tile_count; t++)
        rows_seen[t] = 0;
    end
  endfunction

  function automatic void read_fragment_line();
    int lane_valid_bits;
    bit [11:0] x;
    bit [11:0] y;
    bit [7:0] rate;
    bit [255:0] color;
    bit [127:0] coverage;
    int base;
    expect_words(27);
    if (parse_failed)
      return;
    f_line.push_back(line_number);
    f_tile.push_back(field_dec(1, 0, 1000000));
    f_gap.push_back(field_dec(2, 0, 1000000));
    f_store.push_back(field_dec(3, 0, 1) != 0);
    if (words[4].len() != 2 || (words[4].getc(0) != 8'h30 && words[4].getc(0) != 8'h31) ||
        (words[4].getc(1) != 8'h30 && words[4].getc(1) != 8'h31))
      parse_error("LV must be two binary digits");
    lane_valid_bits = (words[4].getc(0) - 8'h30) * 2 + (words[4].getc(1) - 8'h30);
    f_lane_valid.push_back(lane_valid_bits[1:0]);
    x = 0;
    y = 0;
    rate = 0;
    color = 0;
    coverage = 0;
    for (int lane = 0; lane < 2; lane++) begin
      base = 5 + lane * 11;
      x[lane * 6 +: 6] = field_dec(base, 0, 63);
      y[lane * 6 +: 6] = field_dec(base + 1, 0, 63);
      rate[lane * 4 +: 4] = field_hex(base + 2, 1, 1);
      for (int p = 0; p < 4; p++) begin
        color[lane * 128 + p * 32 +: 32] = field_hex(base + 3 + p, 8, 8);
        coverage[lane * 64 + p * 16 +: 16] = field_hex(base + 7 + p, 4, 4);
      end
    end
    f_x.push_back(x);
    f_y.push_back(y);
    f_rate.push_back(rate);
    f_color.push_back(color);
    f_coverage.push_back(coverage);
  endfunction

  function automatic void read_expected_line();
    int tile;
    int row;
    expect_words(67);
    if (parse_failed)
      return;
    tile = field_dec(1, 0, 1000000);
    row = field_dec(2, 0, 63);
    grow_tiles(tile);
    if (rows_seen[tile][row])
      parse_error($sformatf("row %0d of tile %0d given twice", row, tile));
    rows_seen[tile][row] = 1;
    for (int x = 0; x < 64; x++)
      expected[tile * TILE_PIXELS + row * 64 + x] = field_hex(3 + x, 8, 8);
  endfunction

  function automatic void read_register_line();
    int kind;
    int count;
    string op;
    if (words.size() < 3) begin
      parse_error("C line too short");
      return;
    end
    field_when(1, kind, count);
    op = words[2];
    c_line.push_back(line_number);
    c_when.push_back(kind);
    c_when_count.push_back(count);
    if (op == "W") begin
      expect_words(5);
      c_op.push_back(OP_WRITE);
      c_addr.push_back(field_hex(3, 1, 1));
      c_data.push_back(field_hex(4, 1, 8));
      c_mask.push_back(0);
    end else if (op == "R") begin
      expect_words(6);
      c_op.push_back(OP_READ);
      c_addr.push_back(field_hex(3, 1, 1));
      c_data.push_back(field_hex(4, 1, 8));
      c_mask.push_back(field_hex(5, 1, 8));
    end else if (op == "P") begin
      expect_words(3);
      c_op.push_back(OP_POLL);
      c_addr.push_back(4'h3);
      c_data.push_back(0);
      c_mask.push_back(0);
    end else if (op == "I") begin
      expect_words(4);
      c_op.push_back(OP_IDLE);
      c_addr.push_back(0);
      c_data.push_back(field_dec(3, 0, 1000000));
      c_mask.push_back(0);
    end else begin
      parse_error($sformatf("unknown register operation '%s'", op));
    end
  endfunction

  function automatic void read_reset_line();
    int kind;
    int count;
    expect_words(4);
    if (parse_failed)
      return;
    field_when(1, kind, count);
    x_line.push_back(line_number);
    x_when.push_back(kind);
    x_when_count.push_back(count);
    x_gpu.push_back(words[2] == "gpu" || words[2] == "both");
    x_cfg.push_back(words[2] == "cfg" || words[2] == "both");
    if (words[2] != "gpu" && words[2] != "cfg" && words[2] != "both")
      parse_error($sformatf("unknown reset domain '%s'", words[2]));
    x_length.push_back(field_dec(3, 1, 1000000));
  endfunction

  function automatic void read_scenario();
    int file;
    string path;
    string line;
    bit ended;
    int tile;
    int half;
    bit [127:0] data;

    ended = 0;
    path = {"tests/cases/", test_name, ".scn"};
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", path);
      parse_failed = 1;
      return;
    end
    line_number = 0;
    measure_tile = -1;
    watchdog_cycles = 0;
    while (!ended && !parse_failed && $fgets(line, file) > 0) begin
      line_number++;
      split_words(line);
      if (words.size() == 0 || words[0].getc(0) == 8'h23)
        continue;
      if (words[0] == "scenario") begin
        expect_words(2);
        scenario_name = words[1];
      end else if (words[0] == "watchdog") begin
        expect_words(2);
        watchdog_cycles = field_dec(1, 1, 100000000);
      end else if (words[0] == "figures") begin
        expect_words(2);
        figures_on = field_dec(1, 0, 1) != 0;
      end else if (words[0] == "measure") begin
        expect_words(2);
        measure_tile = field_dec(1, 0, 1000000);
      end else if (words[0] == "F") begin
        read_fragment_line();
      end else if (words[0] == "R") begin
        expect_words(5);
        if (!parse_failed) begin
          r_tile.push_back(field_dec(1, 0, 1000000));
          r_half.push_back(field_dec(2, 0, 1));
          r_gap.push_back(field_dec(3, 0, 1000000));
          r_data.push_back(field_hex(4, 32, 32));
        end
      end else if (words[0] == "S") begin
        expect_words(3);
        if (!parse_failed) begin
          s_after.push_back(field_dec(1, 0, 100000000));
          s_low.push_back(field_dec(2, 0, 100000000));
          if (s_after.size() > 1 && s_after[s_after.size() - 1] < s_after[s_after.size() - 2])
            parse_error("S entries must come in increasing AFTER order");
        end
      end else if (words[0] == "C") begin
        read_register_line();
      end else if (words[0] == "X") begin
        read_reset_line();
      end else if (words[0] == "E") begin
        read_expected_line();
      end else if (words[0] == "end") begin
        expect_words(1);
        ended = 1;
      end else begin
        parse_error($sformatf("unknown record '%s'", words[0]));
      end
    end
    $fclose(file);
    if (parse_failed)
      return;
    line_number = 0;
    if (!ended)
      parse_error("no 'end' line");
    if (watchdog_cycles == 0)
      parse_error("no 'watchdog' line");
    if (figures_on && measure_tile < 0)
      parse_error("'figures 1' needs a 'measure' line");
    if (f_tile.size() == 0)
      parse_error("no F lines");
    if (parse_failed)
      return;

    // tile order and store beats
    for (int i = 0; i < f_tile.size(); i++) begin
      grow_tiles(f_tile[i]);
      if (i > 0 && f_tile[i] != f_tile[i - 1]) begin
        line_number = f_line[i];
        if (f_tile[i] < f_tile[i - 1])
          parse_error("F tiles must not decrease");
        if (!f_store[i - 1])
          parse_error("a new tile starts before the previous one has a store beat");
      end
      if (f_store[i] && i + 1 < f_tile.size() && f_tile[i + 1] == f_tile[i]) begin
        line_number = f_line[i + 1];
        parse_error("beat after the store beat of its tile");
      end
    end
    if (measure_tile >= 0)
      grow_tiles(measure_tile);
    foreach (r_tile[i])
      grow_tiles(r_tile[i]);
    line_number = 0;

    tile_record = new[tile_count];
    tile_record_halves = new[tile_count];
    tile_state = new[tile_count];
    tile_first_edge = new[tile_count];
    tile_last_quad_edge = new[tile_count];
    tile_first_store_edge = new[tile_count];
    for (int t = 0; t < tile_count; t++) begin
      tile_record[t] = 0;
      tile_record_halves[t] = 0;
      tile_state[t] = TILE_IDLE;
      tile_first_edge[t] = 0;
      tile_last_quad_edge[t] = 0;
      tile_first_store_edge[t] = 0;
    end
    foreach (r_tile[i]) begin
      tile = r_tile[i];
      half = r_half[i];
      data = r_data[i];
      if (tile_record_halves[tile][half] && tile_record[tile][half * 128 +: 128] != data)
        parse_error($sformatf("two different records for tile %0d half %0d", tile, half));
      tile_record[tile][half * 128 +: 128] = data;
      tile_record_halves[tile][half] = 1;
    end
    for (int t = 0; t < tile_count; t++)
      if (rows_seen[t] != 0 && rows_seen[t] != '1)
        parse_error($sformatf("tile %0d has only some of its 64 E rows", t));
  endfunction

  function automatic void note_written(bit rate_enable, bit [2:0] mode);
    bit known;
    written_rate_enable = rate_enable;
    written_mode = mode;
    known = 0;
    foreach (candidate_mode[i])
      if (candidate_rate_enable[i] == rate_enable && candidate_mode[i] == mode)
        known = 1;
    if (!known) begin
      candidate_rate_enable.push_back(rate_enable);
      candidate_mode.push_back(mode);
    end
  endfunction

  // a STATUS read with PENDING 0 shows that the written set is the one applied
  function automatic void confirm_written();
    candidate_rate_enable.delete();
    candidate_mode.delete();
    candidate_rate_enable.push_back(written_rate_enable);
    candidate_mode.push_back(written_mode);
  endfunction

  function automatic int clamp_field(int value);
    return (value > 2) ? 2 : value;
  endfunction

  function automatic int combine_field(int mode, int a, int b);
    case (mode)
      1: return b;
      2: return (a < b) ? a : b;
      3: return (a > b) ? a : b;
      4: return (a + b > 2) ? 2 : a + b;
      default: return a;
    endcase
  endfunction

  // slot cycles of a beat at C2
  function automatic int beat_pieces(int i, bit rate_enable, int mode, bit [255:0] record);
    int slots;
    int entry;
    int w;
    int h;
    int image_w;
    int image_h;
    slots = 0;
    for (int lane = 0; lane < 2; lane++) begin
      if (f_lane_valid[i][lane]) begin
        w = clamp_field(f_rate[i][lane * 4 + 2 +: 2]);
        h = clamp_field(f_rate[i][lane * 4 +: 2]);
        entry = f_y[i][lane * 6 + 3 +: 3] * 8 + f_x[i][lane * 6 + 3 +: 3];
        image_w = clamp_field(record[entry * 4 + 2 +: 2]);
        image_h = clamp_field(record[entry * 4 +: 2]);
        if (rate_enable) begin
          w = combine_field(mode, w, image_w);
          h = combine_field(mode, h, image_h);
        end
        if (w - h == 2)
          w = 1;
        if (h - w == 2)
          h = 1;
        slots += 4 * (1 << w) * (1 << h);
      end
    end
    return (slots <= SLOTS) ? 1 : (slots + SLOTS - 1) / SLOTS;
  endfunction

  // slot cycles of a beat under every set that may be in force for its tile, 0 where they differ
  function automatic int open_pieces(int i, int t);
    int pieces;
    int first;
    first = 0;
    foreach (open_mode[c]) begin
      if (open_rate_enable[c] && open_mode[c] >= 1 && open_mode[c] <= 4 && tile_record_halves[t] != 2'b11)
        return 0;
      pieces = beat_pieces(i, open_rate_enable[c], open_mode[c], tile_record[t]);
      if (first != 0 && pieces != first)
        return 0;
      first = pieces;
    end
    return first;
  endfunction

  function automatic bit when_met(int kind, int count);
    case (kind)
      WHEN_AT: return gpu_edge >= count;
      WHEN_BEAT: return frag_accepted >= count;
      WHEN_SBEAT: return store_transfers >= count;
      default: return 1;
    endcase
  endfunction

  function automatic void put_beat(int i);
    frag_store = f_store[i];
    frag_lane_valid = f_lane_valid[i];
    frag_color = f_color[i];
    frag_coverage = f_coverage[i];
    frag_x = f_x[i];
    frag_y = f_y[i];
    frag_rate = f_rate[i];
  endfunction

  function automatic void clear_beat();
    frag_store = 0;
    frag_lane_valid = 0;
    frag_color = 0;
    frag_coverage = 0;
    frag_x = 0;
    frag_y = 0;
    frag_rate = 0;
  endfunction

  // gpu reset: drop the open tile, rewind the rate link
  function automatic void gpu_reset_actions();
    int dropped;
    int resume;
    int next_ri;
    if (fi < f_tile.size() && tile_state[f_tile[fi]] == TILE_OPEN) begin
      dropped = f_tile[fi];
      while (fi < f_tile.size() && f_tile[fi] == dropped)
        fi++;
      frag_offering = 0;
      frag_gap_left = (fi < f_tile.size()) ? f_gap[fi] : 0;
    end
    resume = (fi < f_tile.size()) ? f_tile[fi] : -1;
    next_ri = r_tile.size();
    for (int i = 0; i < r_tile.size(); i++) begin
      if (r_tile[i] == resume) begin
        next_ri = i;
        break;
      end
    end
    if (next_ri != ri) begin
      ri = next_ri;
      rate_offering = 0;
      rate_gap_left = (ri < r_tile.size()) ? r_gap[ri] : 0;
    end
    for (int t = 0; t < tile_count; t++) begin
      if (tile_state[t] == TILE_OPEN || tile_state[t] == TILE_STORED) begin
        tile_state[t] = TILE_DROPPED;
        tiles_dropped++;
        $display("gpu reset at cycle %0d: tile %0d dropped before its drain completed", gpu_edge, t);
      end
    end
    drain_queue.delete();
    drain_beat = 0;
    store_waiting = 0;
    ready_low_until = 0;
    interlock_tile = -1;
    $display("gpu reset at cycle %0d: fragments resume at tile %0d, rate beats at line %0d of %0d",
             gpu_edge, resume, ri, r_tile.size());
  endfunction

  function automatic void cfg_reset_actions();
    note_written(0, 0);
    ack_rule_on = 0;
  endfunction

  // reset driver
  function automatic void drive_resets();
    string domain;
    if (!initial_reset && reset_started && !gpu_rst_hold && !cfg_rst_hold && xi < x_when.size() &&
        when_met(x_when[xi], x_when_count[xi])) begin
      domain = x_cfg[xi] ? "cfg" : "gpu";
      if (x_gpu[xi] && x_cfg[xi])
        domain = "both";
      $display("reset %s for %0d cycles at gpu cycle %0d (scenario line %0d)", domain, x_length[xi], gpu_edge, x_line[xi]);
      if (x_gpu[xi]) begin
        gpu_rst_n = 0;
        gpu_rst_hold = 1;
        gpu_rst_edges = 0;
        gpu_rst_length = x_length[xi];
        gpu_reset_actions();
      end
      if (x_cfg[xi]) begin
        cfg_rst_n = 0;
        cfg_rst_hold = 1;
        cfg_rst_edges = 0;
        cfg_rst_length = x_length[xi];
        cfg_reset_actions();
      end
      xi++;
      return;
    end
    if (gpu_rst_hold && gpu_rst_edges >= gpu_rst_length && !(initial_reset && cfg_rst_hold)) begin
      gpu_rst_n = 1;
      gpu_rst_hold = 0;
      gpu_release_edge = gpu_edge;
    end
    if (initial_reset && !gpu_rst_hold && !cfg_rst_hold)
      initial_reset = 0;
  endfunction

  // fragment driver
  function automatic void drive_fragments();
    if (fi >= f_tile.size()) begin
      frag_valid = 0;
      clear_beat();
      return;
    end
    if (!frag_offering) begin
      if (frag_gap_left > 0) begin
        frag_gap_left--;
        frag_valid = 0;
        clear_beat();
        return;
      end
      frag_offering = 1;
      put_beat(fi);
    end
    frag_valid = 1;
  endfunction

  // rate driver
  function automatic void drive_rates();
    if (ri >= r_tile.size()) begin
      rate_valid = 0;
      rate_data = 0;
      return;
    end
    if (!rate_offering) begin
      if (rate_gap_left > 0) begin
        rate_gap_left--;
        rate_valid = 0;
        rate_data = 0;
        return;
      end
      rate_offering = 1;
      rate_data = r_data[ri];
    end
    rate_valid = 1;
  endfunction

  // store_ready driver
  function automatic void drive_store_ready();
    while (store_low_left == 0 && si < s_after.size() && store_transfers >= s_after[si]) begin
      store_low_left = s_low[si];
      si++;
    end
    if (store_low_left > 0) begin
      store_low_left--;
      store_ready = 0;
    end else begin
      store_ready = 1;
    end
  endfunction

  function automatic void check_gpu_outputs();
    if (!reset_started)
      return;
    if ($isunknown(frag_ready) || $isunknown(rate_ready) || $isunknown(store_valid))
      fail($sformatf("unknown handshake output: frag_ready %b rate_ready %b store_valid %b",
                     frag_ready, rate_ready, store_valid));
    if (gpu_rst_n === 1'b0 && (frag_ready !== 1'b0 || rate_ready !== 1'b0 || store_valid !== 1'b0))
      fail($sformatf("handshake output high while gpu_rst_n is low: frag_ready %b rate_ready %b store_valid %b",
                     frag_ready, rate_ready, store_valid));
  endfunction

  function automatic void print_figures(int t);
    int fill;
    int drain;
    int latency;
    if (tile_last_quad_edge[t] == 0) begin
      fail($sformatf("measured tile %0d has no quad beat", t));
      return;
    end
    fill = tile_last_quad_edge[t] - tile_first_edge[t] + 1;
    drain = gpu_edge - tile_first_store_edge[t] + 1;
    latency = tile_first_store_edge[t] - tile_last_quad_edge[t];
    $display("FIGURE fill_cycles %0d", fill);
    $display("FIGURE drain_cycles %0d", drain);
    $display("FIGURE latency_cycles %0d", latency);
    figures_printed = 1;
    if (fill > 128)
      fail($sformatf("tile %0d filled in %0d cycles, more than 128", t, fill));
    if (drain > 256)
      fail($sformatf("tile %0d drained in %0d cycles, more than 256", t, drain));
    if (latency > 12)
      fail($sformatf("tile %0d latency %0d cycles, more than 12", t, latency));
  endfunction

  // fragment monitor
  function automatic void monitor_fragments();
    int t;
    int pieces;
    if (frag_ready === 1'b1) begin
      if (gpu_edge <= ready_low_until)
        fail($sformatf("frag_ready high %0d cycle(s) after beat %0d (scenario line %0d) was accepted, its %0d slot cycles keep it low until cycle %0d",
                       gpu_edge - (ready_low_until - ready_low_pieces + 1), ready_low_beat, f_line[ready_low_beat],
                       ready_low_pieces, ready_low_until));
      if (interlock_tile >= 0)
        fail($sformatf("frag_ready high before the drain of tile %0d reached beat %0d", interlock_tile, INTERLOCK_LAST_BEAT));
      if (gpu_edge <= gpu_release_edge + CLEAR_PASS_CYCLES)
        fail($sformatf("frag_ready high %0d cycles after the gpu reset ended, within the clear pass",
                       gpu_edge - gpu_release_edge));
    end
    if (!(frag_valid && frag_ready === 1'b1))
      return;

    t = f_tile[fi];
    frag_accepted++;
    if (tile_state[t] == TILE_IDLE) begin
      tile_state[t] = TILE_OPEN;
      tile_first_edge[t] = gpu_edge;
      open_rate_enable = candidate_rate_enable;
      open_mode = candidate_mode;
    end
    if (f_lane_valid[fi] != 0)
      tile_last_quad_edge[t] = gpu_edge;

    pieces = open_pieces(fi, t);
    if (pieces > 0) begin
      ready_low_until = gpu_edge + pieces - 1;
      ready_low_beat = fi;
      ready_low_pieces = pieces;
      k_checked++;
    end else begin
      k_skipped++;
    end

    if (f_store[fi]) begin
      tile_state[t] = TILE_STORED;
      drain_queue.push_back(t);
      interlock_tile = t;
    end

    fi++;
    frag_offering = 0;
    frag_gap_left = (fi < f_tile.size()) ? f_gap[fi] : 0;
  endfunction

  // rate monitor
  function automatic void monitor_rates();
    if (!(rate_valid && rate_ready === 1'b1))
      return;
    rate_accepted++;
    ri++;
    rate_offering = 0;
    rate_gap_left = (ri < r_tile.size()) ? r_gap[ri] : 0;
  endfunction

  // store monitor
  function automatic void monitor_store();
    int t;
    int b;
    int y;
    int x;
    bit [31:0] want;
    if (!reset_started)
      return;
    if (store_waiting && gpu_rst_n === 1'b1 &&
        (store_valid !== 1'b1 || store_last !== store_held_last || store_data !== store_held_data))
      fail("store_valid, store_last or store_data changed before store_ready took the beat");
    store_waiting = 0;
    if (store_valid !== 1'b1)
      return;
    if (drain_queue.size() == 0) begin
      fail("store_valid high outside a drain");
      if (store_ready === 1'b1)
        store_transfers++;
      return;
    end
    if (store_ready !== 1'b1) begin
      store_waiting = 1;
      store_held_last = store_last;
      store_held_data = store_data;
      return;
    end

    store_transfers++;
    t = drain_queue[0];
    b = drain_beat;
    y = b >> 2;
    if (store_last !== (b == 255))
      fail($sformatf("store_last is %b on beat %0d of the drain of tile %0d", store_last, b, t));
    // a tile without rows is one that the scenario expects a reset to drop
    if (rows_seen[t] != 0) begin
      for (int i = 0; i < 16; i++) begin
        x = (b & 3) * 16 + i;
        want = expected[t * TILE_PIXELS + y * 64 + x];
        if (store_data[32 * i +: 32] !== want) begin
          fail($sformatf("tile %0d drain beat %0d: pixel (%0d, %0d) is %h, expected %h",
                         t, b, x, y, store_data[32 * i +: 32], want));
          break;
        end
      end
    end
    if (b == 0)
      tile_first_store_edge[t] = gpu_edge;
    if (b == INTERLOCK_LAST_BEAT && interlock_tile == t)
      interlock_tile = -1;
    if (b == 255) begin
      if (rows_seen[t] == 0)
        fail($sformatf("tile %0d was drained, but the scenario gives no expected rows for it", t));
      tile_state[t] = TILE_DRAINED;
      tiles_drained++;
      void'(drain_queue.pop_front());
      drain_beat = 0;
      if (t == measure_tile && figures_on)
        print_figures(t);
    end else begin
      drain_beat++;
    end
  endfunction

  function automatic void finish_run();
    for (int t = 0; t < tile_count; t++) begin
      if (rows_seen[t] != 0 && tile_state[t] != TILE_DRAINED && tile_state[t] != TILE_DROPPED)
        fail($sformatf("tile %0d has expected rows but was never drained", t));
    end
    if (figures_on && !figures_printed)
      fail($sformatf("no figures: measured tile %0d did not drain", measure_tile));
    $display("run %s: %0d beats accepted, %0d rate beats, %0d store beats, %0d tiles drained, %0d dropped",
             test_name, frag_accepted, rate_accepted, store_transfers, tiles_drained, tiles_dropped);
    $display("frag_ready spacing checked after %0d beats, skipped after %0d (register set not determined)",
             k_checked, k_skipped);
    if (errors != 0)
      stop_run();
    $display("BENCH PASS");
    $finish;
  endfunction

  function automatic void check_progress();
    if (gpu_edge > watchdog_cycles) begin
      fail($sformatf("watchdog: not finished after %0d gpu cycles (beat line %0d of %0d, rate line %0d of %0d, register line %0d of %0d, reset line %0d of %0d, %0d drains waiting, drain beat %0d)",
                     watchdog_cycles, fi, f_tile.size(), ri, r_tile.size(), ci, c_op.size(), xi, x_when.size(),
                     drain_queue.size(), drain_beat));
      stop_run();
    end
    if (!ending && !initial_reset && fi >= f_tile.size() && ri >= r_tile.size() && registers_done &&
        xi >= x_when.size() && !gpu_rst_hold && !cfg_rst_hold && drain_queue.size() == 0) begin
      ending = 1;
      tail_left = TAIL_CYCLES;
    end
    if (ending) begin
      tail_left--;
      if (tail_left == 0)
        finish_run();
    end
  endfunction

  function automatic void gpu_drive();
    drive_resets();
    drive_fragments();
    drive_rates();
    drive_store_ready();
  endfunction

  function automatic void gpu_sample();
    gpu_edge++;
    if (gpu_rst_hold)
      gpu_rst_edges++;
    check_gpu_outputs();
    monitor_fragments();
    monitor_rates();
    monitor_store();
    check_progress();
  endfunction

  // register driver
  function automatic void start_access(bit write, bit [3:0] address, bit [31:0] data);
    access_busy = 1;
    access_cycles = 0;
    reg_req = 1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : 32'h0;
  endfunction

  function automatic void drive_registers();
    if (access_busy)
      return;
    reg_req = 0;
    reg_we = 0;
    reg_addr = 0;
    reg_wdata = 0;
    if (idle_left > 0) begin
      idle_left--;
      return;
    end
    if (poll_active) begin
      start_access(0, 4'h3, 0);
      return;
    end
    if (ci >= c_op.size() || !when_met(c_when[ci], c_when_count[ci])) begin
      registers_done = ci >= c_op.size();
      return;
    end
    case (c_op[ci])
      OP_WRITE: start_access(1, c_addr[ci], c_data[ci]);
      OP_READ: start_access(0, c_addr[ci], 0);
      OP_POLL: begin
        poll_active = 1;
        poll_start = cfg_edge;
        start_access(0, 4'h3, 0);
      end
      default: begin
        idle_left = (c_data[ci] > 0) ? c_data[ci] - 1 : 0;
        ci++;
      end
    endcase
  endfunction

  function automatic void finish_access();
    access_busy = 0;

    // the dirty flag of a write cannot have reached the gpu side and come back two cycles later
    if (c_op[ci] != OP_WRITE && c_addr[ci] == 4'h3 && cfg_edge - write_edge <= 2 && reg_rdata[0] !== 1'b1)
      fail($sformatf("STATUS.PENDING is 0 in the access right after a register write (scenario line %0d)", c_line[ci]));

    case (c_op[ci])
      OP_WRITE: begin
        if (c_addr[ci] <= 4'h2)
          write_edge = cfg_edge;
        if (c_addr[ci] == 4'h0)
          note_written(c_data[ci][1], written_mode);
        else if (c_addr[ci] == 4'h1)
          note_written(written_rate_enable, c_data[ci][2:0]);
        ci++;
      end
      OP_READ: begin
        if ((reg_rdata & c_mask[ci]) !== c_data[ci])
          fail($sformatf("register %h read %h, expected %h under mask %h (scenario line %0d)",
                         c_addr[ci], reg_rdata, c_data[ci], c_mask[ci], c_line[ci]));
        if (c_addr[ci] == 4'h3 && reg_rdata[0] === 1'b0)
          confirm_written();
        ci++;
      end
      default: begin
        if (reg_rdata[0] === 1'b0) begin
          confirm_written();
          poll_active = 0;
          ci++;
        end else if (cfg_edge - poll_start >= POLL_LIMIT) begin
          fail($sformatf("STATUS.PENDING still 1 after %0d cfg cycles (scenario line %0d)", POLL_LIMIT, c_line[ci]));
          poll_active = 0;
          ci++;
        end
      end
    endcase
  endfunction

  function automatic void cfg_drive();
    if (cfg_rst_hold && cfg_rst_edges >= cfg_rst_length) begin
      cfg_rst_n = 1;
      cfg_rst_hold = 0;
    end
    drive_registers();
  endfunction

  function automatic void cfg_sample();
    bit ack;
    cfg_edge++;
    if (cfg_rst_hold)
      cfg_rst_edges++;
    if (!reset_started)
      return;
    if ($isunknown(reg_ack))
      fail("reg_ack is unknown");
    ack = reg_ack === 1'b1;
    if (cfg_rst_n === 1'b0 && reg_ack !== 1'b0)
      fail("reg_ack high while cfg_rst_n is low");
    if (!ack && reg_rdata !== 32'h0)
      fail($sformatf("reg_rdata is %h while reg_ack is 0", reg_rdata));
    if (ack && ack_before)
      fail("reg_ack high for two cycles in a row");
    if (ack && !req_before)
      fail("reg_ack without a request in the cycle before");
    if (ack_rule_on && cfg_rst_n === 1'b1 && ack != (req_before && !ack_before))
      fail("reg_ack does not follow reg_req & ~reg_ack of the cycle before");
    if (ack && cfg_rst_n === 1'b1)
      ack_rule_on = 1;
    req_before = reg_req === 1'b1;
    ack_before = ack;

    if (access_busy) begin
      if (ack) begin
        finish_access();
      end else if (cfg_rst_n === 1'b1) begin
        access_cycles++;
        if (access_cycles > ACCESS_LIMIT) begin
          fail($sformatf("no reg_ack within %0d cfg cycles (scenario line %0d)", ACCESS_LIMIT, c_line[ci]));
          access_cycles = 0;
        end
      end
    end
  endfunction

  // both domains start in reset, asserted off the clock edges
  function automatic void start_reset();
    gpu_rst_n = 0;
    cfg_rst_n = 0;
    reset_started = 1;
    initial_reset = 1;
    gpu_rst_hold = 1;
    cfg_rst_hold = 1;
    gpu_rst_length = 8;
    cfg_rst_length = 8;
  endfunction

  task automatic gpu_loop();
    real half;
    real early;
    half = gpu_period / 2.0;
    early = gpu_period / 10.0;
    gpu_drive();
    #(half / 2.0);
    start_reset();
    #(half / 2.0 - early);
    gpu_sample();
    #(early);
    gpu_clk = 1;
    #(half);
    forever begin
      gpu_clk = 0;
      gpu_drive();
      #(half - early);
      gpu_sample();
      #(early);
      gpu_clk = 1;
      #(half);
    end
  endtask

  task automatic cfg_loop();
    real half;
    real early;
    half = CFG_PERIOD / 2.0;
    early = 1.0;
    forever begin
      cfg_clk = 0;
      cfg_drive();
      #(half - early);
      cfg_sample();
      #(early);
      cfg_clk = 1;
      #(half);
    end
  endtask

  // every variable is set here, because gate-level runs start them from random values
  function automatic void clear_state();
    errors = 0;
    tile_count = 0;
    figures_on = 0;
    measure_tile = -1;
    watchdog_cycles = 0;
    scenario_name = "";
    parse_failed = 0;
    line_number = 0;
    written_rate_enable = 0;
    written_mode = 0;
    k_checked = 0;
    k_skipped = 0;
    gpu_edge = 0;
    frag_accepted = 0;
    rate_accepted = 0;
    store_transfers = 0;
    reset_started = 0;
    initial_reset = 0;
    gpu_rst_hold = 0;
    cfg_rst_hold = 0;
    gpu_rst_length = 0;
    cfg_rst_length = 0;
    gpu_rst_edges = 0;
    cfg_rst_edges = 0;
    gpu_release_edge = 0;
    xi = 0;
    fi = 0;
    frag_offering = 0;
    frag_gap_left = 0;
    ri = 0;
    rate_offering = 0;
    rate_gap_left = 0;
    si = 0;
    store_low_left = 0;
    ready_low_until = 0;
    ready_low_beat = 0;
    ready_low_pieces = 0;
    interlock_tile = -1;
    drain_beat = 0;
    store_waiting = 0;
    store_held_last = 0;
    store_held_data = 0;
    tiles_drained = 0;
    tiles_dropped = 0;
    figures_printed = 0;
    ending = 0;
    tail_left = 0;
    cfg_edge = 0;
    ci = 0;
    access_busy = 0;
    access_cycles = 0;
    poll_active = 0;
    poll_start = 0;
    idle_left = 0;
    registers_done = 0;
    req_before = 0;
    ack_before = 0;
    ack_rule_on = 0;
    write_edge = -100;
  endfunction

  initial begin
    clear_state();
    gpu_period = 1.0;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR no +test=NAME given");
      errors++;
      stop_run();
    end
    if ($value$plusargs("period_ns=%f", gpu_period) && (gpu_period <= 0.0 || gpu_period > 1000.0)) begin
      $display("ERROR bad +period_ns");
      errors++;
      stop_run();
    end
    read_scenario();
    if (parse_failed) begin
      errors++;
      stop_run();
    end
    $display("run %s: scenario %s, %0d beats, %0d rate beats, %0d register accesses, %0d resets, %0d tiles, gpu_clk %0.3f ns",
             test_name, scenario_name, f_tile.size(), r_tile.size(), c_op.size(), x_when.size(), tile_count, gpu_period);

    gpu_clk = 0;
    cfg_clk = 0;
    gpu_rst_n = 1;
    cfg_rst_n = 1;
    frag_valid = 0;
    clear_beat();
    rate_valid = 0;
    rate_data = 0;
    store_ready = 1;
    reg_req = 0;
    reg_we = 0;
    reg_addr = 0;
    reg_wdata = 0;
    confirm_written();
    frag_gap_left = f_gap[0];
    rate_gap_left = (r_tile.size() > 0) ? r_gap[0] : 0;

    gpu_loop();
  end

  // the scenario is read at time zero, long before the first cfg_clk edge
  initial begin
    #(CFG_OFFSET);
    cfg_loop();
  end

endmodule
