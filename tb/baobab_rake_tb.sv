module baobab_rake_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real HCLK_NS = 20.0;
  localparam real RESET_NS = 320.0;
  localparam int SAMPLE_CYCLES = 15;
  localparam int SEGMENT_SAMPLES = 64;
  localparam int SLOT_SAMPLES = 5120;
  localparam int SLOT_CYCLES = 76800;
  localparam int WINDOW_EDGES = 8;
  localparam int MAX_WAITS = 2000;
  localparam int ERROR_SLACK = 2;
  localparam int BUS_RELEASE_EDGES = 3;
  localparam real DRAIN_CYCLES = 3200.0;
  localparam real ASYNC_NS = 0.02;
  localparam int DRAIN_SAMPLES = 5 * SEGMENT_SAMPLES + 12;

  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CTRL = 12'h004;
  localparam logic [11:0] A_STATUS = 12'h008;
  localparam logic [11:0] A_INVALID = 12'h010;
  localparam logic [11:0] A_DROP = 12'h014;
  localparam logic [11:0] A_ZERO_NORM = 12'h018;
  localparam logic [31:0] ID_BASE = 32'hBA0B_0100;
  localparam logic [31:0] CTRL_RESET = 32'h0010_0004;
  localparam logic [31:0] CTRL_FIELDS = 32'h001F_0007;

  localparam int KIND_CORE = 1;
  localparam int KIND_BUS = 2;
  localparam int KIND_BOTH = 3;

  // ports
  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic rst_core_n = 1'b0;
  logic hresetn = 1'b0;
  logic ant_valid = 1'b0;
  logic ant_frame = 1'b0;
  logic [63:0] ant_sample = '0;
  logic sym_ready = 1'b1;
  wire sym_valid;
  wire [15:0] sym_i;
  wire [15:0] sym_q;
  wire [6:0] sym_user;
  wire [9:0] sym_symbol;
  logic hsel = 1'b0;
  logic hwrite = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  wire hready;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  baobab_rake dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .ant_valid  (ant_valid),
    .ant_frame  (ant_frame),
    .ant_sample (ant_sample),
    .sym_valid  (sym_valid),
    .sym_ready  (sym_ready),
    .sym_i      (sym_i),
    .sym_q      (sym_q),
    .sym_user   (sym_user),
    .sym_symbol (sym_symbol),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .hwrite     (hwrite),
    .hready     (hready),
    .haddr      (haddr),
    .htrans     (htrans),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run settings
  string test_name = "";
  string case_names[$];
  int unsigned seed = 0;
  real period_ns = 8.68;
  real half_core = 4.34;
  real core_phase = 0.0;
  real hclk_phase = 0.0;
  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;
  bit failed = 1'b0;
  real deadline = 50.0e6;
  longint core_cycles = 0;
  longint cycles_at_start = 0;
  int lanes = 0;
  int fingers = 0;
  int enable_words = 0;
  int notes = 0;

  function automatic longint unsigned rng_next();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state;
  endfunction

  function automatic int rand_below(int n);
    if (n <= 1) return 0;
    return int'(rng_next() % 64'(n));
  endfunction

  function automatic real rand_real(real low, real high);
    return low + (high - low) * real'(rng_next() % 64'd1000000) / 1.0e6;
  endfunction

  // +keep_going lists every failure and still ends the run with BENCH FAIL
  bit keep_going = 1'b0;
  int failures = 0;
  int case_failures = 0;

  task automatic fail(input string why);
    failures++;
    if (keep_going) begin
      failed = 1'b1;
      if (failures <= 40 || failures - case_failures <= 8) $display("FAILURE %0d at %0.3f ns: %s", failures, $realtime, why);
      return;
    end
    $display("BENCH FAIL %s: %s (at %0.3f ns)", test_name, why, $realtime);
    $error("%s", why);
    $finish;
  endtask

  task automatic note(input string what);
    notes++;
    $display("NOTE %0.3f ns: %s", $realtime, what);
  endtask

  function automatic string hex32(input logic [31:0] value);
    return $sformatf("%08h", value);
  endfunction

  // register map
  function automatic logic [11:0] enable_reg(input int word);
    return 12'h020 + 12'(4 * word);
  endfunction

  function automatic logic [11:0] busy_reg(input int word);
    return 12'h030 + 12'(4 * word);
  endfunction

  function automatic logic [11:0] valid_reg(input int word);
    return 12'h040 + 12'(4 * word);
  endfunction

  function automatic logic [11:0] cfg_reg(input int finger, input int half);
    return 12'h800 + 12'(16 * finger + 4 * half);
  endfunction

  function automatic logic [11:0] state_reg(input int finger, input int half);
    return 12'h808 + 12'(16 * finger + 4 * half);
  endfunction

  function automatic logic [31:0] finger_mask(input int word);
    logic [31:0] mask;
    mask = '0;
    for (int b = 0; b < 32; b++)
      if (32 * word + b < fingers) mask[b] = 1'b1;
    return mask;
  endfunction

  function automatic bit cfg_word_legal(input int half, input logic [31:0] value);
    if (half == 0) return value[25:24] != 2'd3;
    return value[10:0] < 11'd1200 && value[20:12] < 9'd384;
  endfunction

  function automatic logic [31:0] random_cfg_word(input int half);
    logic [31:0] value;
    value = 32'(rng_next());
    if (half == 0) begin
      value[25:24] = 2'(rand_below(3));
    end else begin
      value[10:0] = 11'(rand_below(1200));
      value[20:12] = 9'(rand_below(384));
    end
    return value;
  endfunction

  function automatic logic [31:0] random_ctrl();
    logic [31:0] value;
    value = '0;
    value[2:0] = 3'(rand_below(8));
    value[20:16] = 5'(rand_below(32));
    return value;
  endfunction

  // clock edges
  function automatic real next_hclk_edge(input real t);
    real n;
    n = $ceil((t - hclk_phase) / HCLK_NS);
    return hclk_phase + n * HCLK_NS;
  endfunction

  function automatic bit near_edge(input real t, input real origin, input real half);
    real r;
    r = t - origin;
    r = r - half * $floor(r / half);
    return r < 0.05 || half - r < 0.05;
  endfunction

  function automatic real clear_of_edges(input real t, input real length);
    for (int k = 0; k < 40; k++) begin
      if (!near_edge(t, core_phase, half_core) && !near_edge(t, hclk_phase, HCLK_NS / 2.0) &&
          !near_edge(t + length, core_phase, half_core) && !near_edge(t + length, hclk_phase, HCLK_NS / 2.0))
        return t;
      t = t + 0.137;
    end
    return t;
  endfunction

  task automatic wait_until(input real t);
    if (t > $realtime) #(t - $realtime);
  endtask

  task automatic wait_hclk(input int n);
    repeat (n) @(negedge hclk);
  endtask

  // case files
  logic [63:0] stim_data[$];
  bit stim_frame[$];
  int stim_count = 0;

  typedef struct {
    int index;
    int op;
    logic [11:0] addr;
    logic [31:0] data;
  } bus_op_t;
  bus_op_t bus_ops[$];

  logic [51:0] exp_words[$];
  int group_first[$];
  int group_last[$];
  int expected_total = 0;
  logic [15:0] cnt_expected[3];

  function automatic string strip(input string s);
    int first;
    int last;
    first = 0;
    last = s.len() - 1;
    while (first <= last && (s[first] == " " || s[first] == "\t" || s[first] == "\n" || s[first] == "\r")) first++;
    while (last >= first && (s[last] == " " || s[last] == "\t" || s[last] == "\n" || s[last] == "\r")) last--;
    if (last < first) return "";
    return s.substr(first, last);
  endfunction

  function automatic bit parse_hex(input string s, input int digits, output logic [79:0] value);
    logic [3:0] d;
    value = '0;
    if (s.len() != digits) return 1'b0;
    for (int k = 0; k < s.len(); k++) begin
      if (s[k] >= "0" && s[k] <= "9") d = 4'(int'(s[k]) - 48);
      else if (s[k] >= "a" && s[k] <= "f") d = 4'(int'(s[k]) - 87);
      else if (s[k] >= "A" && s[k] <= "F") d = 4'(int'(s[k]) - 55);
      else return 1'b0;
      value = (value << 4) | 80'(d);
    end
    return 1'b1;
  endfunction

  task automatic open_case(input string path, output int fd);
    fd = $fopen(path, "r");
    if (fd == 0) fail($sformatf("cannot open %s", path));
  endtask

  task automatic load_stim(input string path);
    int fd;
    int line_no;
    string line;
    logic [79:0] value;
    open_case(path, fd);
    line_no = 0;
    while ($fgets(line, fd) > 0) begin
      line_no++;
      line = strip(line);
      if (line.len() == 0) continue;
      if (!parse_hex(line, 17, value)) fail($sformatf("%s line %0d not parsed: '%s'", path, line_no, line));
      if (value[67:65] != 3'd0) fail($sformatf("%s line %0d has unknown flags %h", path, line_no, value[67:64]));
      stim_frame.push_back(value[64]);
      stim_data.push_back(value[63:0]);
    end
    $fclose(fd);
    stim_count = stim_data.size();
    if (stim_count == 0) fail($sformatf("%s holds no sample", path));
  endtask

  task automatic load_bus(input string path);
    int fd;
    int line_no;
    string line;
    logic [79:0] value;
    bit ended;
    bus_op_t entry;
    open_case(path, fd);
    line_no = 0;
    ended = 1'b0;
    while ($fgets(line, fd) > 0) begin
      line_no++;
      line = strip(line);
      if (line.len() == 0) continue;
      if (ended) fail($sformatf("%s line %0d follows the end line", path, line_no));
      if (!parse_hex(line, 20, value)) fail($sformatf("%s line %0d not parsed: '%s'", path, line_no, line));
      if (value[47:44] == 4'hF) begin
        ended = 1'b1;
        continue;
      end
      if (value[47:44] < 4'd1 || value[47:44] > 4'd5) fail($sformatf("%s line %0d has unknown op %0d", path, line_no, value[47:44]));
      entry.index = int'(value[79:48]);
      entry.op = int'(value[47:44]);
      entry.addr = value[43:32];
      entry.data = value[31:0];
      if (bus_ops.size() > 0 && entry.index < bus_ops[bus_ops.size() - 1].index)
        fail($sformatf("%s line %0d goes back in sample index", path, line_no));
      if (entry.op >= 3 && entry.data < 32'd320)
        fail($sformatf("%s line %0d holds a reset shorter than 320 ns", path, line_no));
      bus_ops.push_back(entry);
    end
    $fclose(fd);
    if (!ended) fail($sformatf("%s has no end line", path));
  endtask

  task automatic load_exp(input string path);
    int fd;
    int line_no;
    string line;
    logic [79:0] value;
    bit ended;
    open_case(path, fd);
    line_no = 0;
    ended = 1'b0;
    group_first.push_back(0);
    while ($fgets(line, fd) > 0) begin
      line_no++;
      line = strip(line);
      if (line.len() == 0) continue;
      if (ended) fail($sformatf("%s line %0d follows the end line", path, line_no));
      if (!parse_hex(line, 13, value)) fail($sformatf("%s line %0d not parsed: '%s'", path, line_no, line));
      if (value[51:0] == 52'hF_FFFF_FFFF_FFFF) begin
        ended = 1'b1;
      end else if (value[51:0] == 52'hE_EEEE_EEEE_EEEE) begin
        group_last.push_back(exp_words.size());
        group_first.push_back(exp_words.size());
      end else begin
        if (value[51:51] != 1'b0 || value[43:42] != 2'b00)
          fail($sformatf("%s line %0d holds a user or symbol out of the port's range", path, line_no));
        exp_words.push_back(value[51:0]);
      end
    end
    $fclose(fd);
    if (!ended) fail($sformatf("%s has no end line", path));
    group_last.push_back(exp_words.size());
    expected_total = exp_words.size();
  endtask

  task automatic load_cnt(input string path);
    int fd;
    int line_no;
    int k;
    string line;
    logic [79:0] value;
    open_case(path, fd);
    line_no = 0;
    k = 0;
    while ($fgets(line, fd) > 0) begin
      line_no++;
      line = strip(line);
      if (line.len() == 0) continue;
      if (k == 3) fail($sformatf("%s has more than three counts", path));
      if (line.len() > 8 || !parse_hex(line, line.len(), value) || value > 80'hFFFF)
        fail($sformatf("%s line %0d not parsed: '%s'", path, line_no, line));
      cnt_expected[k] = value[15:0];
      k++;
    end
    $fclose(fd);
    if (k != 3) fail($sformatf("%s holds %0d counts, not three", path, k));
  endtask

  // ahb-lite master
  typedef struct {
    int id;
    logic [11:0] addr;
    bit write;
    logic [31:0] wdata;
    logic [2:0] size;
    logic [1:0] trans;
    bit sel;
    real at_edge;
  } xfer_t;

  typedef struct {
    logic [11:0] addr;
    bit done;
    bit err;
    bit aborted;
    logic [31:0] rdata;
    real drive_t;
    real addr_t;
    real end_t;
    int waits;
  } outcome_t;

  xfer_t xfer_queue[$];
  outcome_t outcome[int];
  int next_id = 0;
  bit master_on = 1'b0;
  bit quiet_bus = 1'b0;
  bit addr_pending = 1'b0;
  xfer_t addr_x;
  bit data_pending = 1'b0;
  xfer_t data_x;
  logic s_ready = 1'b1;
  logic s_resp = 1'b0;
  logic [31:0] s_rdata = '0;
  bit err_first = 1'b0;
  int data_waits = 0;
  real xfer_avg_ns = 300.0;

  real core_assert_t = -1.0;
  real core_release_t = 0.0;
  real bus_assert_t = 0.0;
  real bus_release_t = 1.0e9;

  assign hready = (data_pending && !data_x.sel) ? 1'b1 : hreadyout;

  function automatic bit bus_reset_at(input real t);
    return t >= bus_assert_t && t < bus_release_t;
  endfunction

  function automatic int bus_issue(input logic [11:0] addr, input bit write, input logic [31:0] wdata,
                                   input logic [2:0] size = 3'd2, input logic [1:0] trans = 2'b10,
                                   input bit sel = 1'b1, input real at_edge = 0.0);
    xfer_t x;
    x.id = next_id;
    next_id++;
    x.addr = addr;
    x.write = write;
    x.wdata = wdata;
    x.size = size;
    x.trans = trans;
    x.sel = sel;
    x.at_edge = at_edge;
    outcome[x.id] = '{default: 0};
    outcome[x.id].addr = addr;
    xfer_queue.push_back(x);
    return x.id;
  endfunction

  task automatic bus_wait(input int id);
    while (!outcome[id].done) @(master_tick);
  endtask

  task automatic bus_idle_wait();
    while (xfer_queue.size() != 0 || addr_pending || data_pending) @(master_tick);
  endtask

  task automatic finish_xfer(input xfer_t x, input bit err, input logic [31:0] rdata, input real t);
    outcome[x.id].done = 1'b1;
    outcome[x.id].err = err;
    outcome[x.id].rdata = rdata;
    outcome[x.id].end_t = t;
    outcome[x.id].waits = data_waits;
    if (x.sel && x.trans == 2'b10 && !err) begin
      xfer_avg_ns = (xfer_avg_ns * 7.0 + (t - outcome[x.id].drive_t + HCLK_NS)) / 8.0;
    end
    // a state word of a finger that never ran holds whatever the SRAM powered up with
    if (x.sel && x.trans == 2'b10 && !x.write && !err && $isunknown(rdata) && !(x.addr[11] && x.addr[3]))
      fail($sformatf("OKAY read of %03h returned unknown bits %h", x.addr, rdata));
  endtask

  task automatic abort_xfer(input xfer_t x);
    outcome[x.id].done = 1'b1;
    outcome[x.id].aborted = 1'b1;
    outcome[x.id].end_t = $realtime;
  endtask

  task automatic edge_update(input real edge_t);
    if (data_pending) begin
      if (s_ready) begin
        if (!data_x.sel) begin
          finish_xfer(data_x, 1'b0, '0, edge_t);
        end else if (data_x.trans != 2'b10) begin
          if (s_resp) fail($sformatf("IDLE or BUSY transfer to %03h got ERROR", data_x.addr));
          if (data_waits != 0) fail($sformatf("IDLE or BUSY transfer to %03h got wait states", data_x.addr));
          finish_xfer(data_x, 1'b0, '0, edge_t);
        end else begin
          if (s_resp && !err_first)
            fail($sformatf("ERROR response to %03h without its first cycle (hresp high with hreadyout low)", data_x.addr));
          if (!s_resp && err_first)
            fail($sformatf("first ERROR cycle to %03h not followed by the second", data_x.addr));
          finish_xfer(data_x, s_resp, s_rdata, edge_t);
        end
        data_pending = 1'b0;
        err_first = 1'b0;
      end else begin
        if (err_first) fail($sformatf("ERROR response to %03h lasted more than two cycles", data_x.addr));
        if (data_x.trans != 2'b10) fail($sformatf("wait state on an IDLE or BUSY transfer to %03h", data_x.addr));
        err_first = s_resp;
        data_waits++;
        if (data_waits > MAX_WAITS)
          fail($sformatf("transfer to %03h hung: hreadyout low for %0d hclk cycles", data_x.addr, data_waits));
      end
    end else begin
      if (!s_ready && edge_t > bus_release_t + real'(BUS_RELEASE_EDGES) * HCLK_NS)
        fail("hreadyout low with no transfer in its data phase");
      if (s_resp) fail("hresp high with no transfer in its data phase");
    end
    if (s_ready && addr_pending) begin
      data_pending = 1'b1;
      data_x = addr_x;
      data_waits = 0;
      err_first = 1'b0;
      outcome[addr_x.id].addr_t = edge_t;
      addr_pending = 1'b0;
    end
  endtask

  task automatic drive_idle();
    htrans = 2'b00;
    if (quiet_bus) begin
      hsel = 1'b0;
    end else begin
      hsel = 1'(rng_next());
      haddr = 12'(rng_next()) & 12'hFFC;
      hwrite = 1'(rng_next());
      hsize = 3'(rng_next());
    end
  endtask

  task automatic master_step();
    real now;
    real last_edge;
    real next_edge;
    now = $realtime;
    last_edge = now - HCLK_NS / 2.0;
    next_edge = now + HCLK_NS / 2.0;

    if (!master_on) begin
      drive_idle();
      hsel = 1'b0;
      s_ready = 1'b1;
      s_resp = 1'b0;
      return;
    end

    // the last edge
    if (bus_reset_at(last_edge)) begin
      if (addr_pending) abort_xfer(addr_x);
      if (data_pending) abort_xfer(data_x);
      addr_pending = 1'b0;
      data_pending = 1'b0;
      err_first = 1'b0;
    end else begin
      if ($isunknown(s_ready) || $isunknown(s_resp)) fail("hreadyout or hresp unknown after reset");
      edge_update(last_edge);
      if (bus_reset_at(now)) begin
        if (addr_pending) abort_xfer(addr_x);
        if (data_pending) abort_xfer(data_x);
        addr_pending = 1'b0;
        data_pending = 1'b0;
        err_first = 1'b0;
      end
    end

    // the next edge
    if (!addr_pending && xfer_queue.size() != 0) begin
      if (xfer_queue[0].at_edge > 0.0 && next_edge > xfer_queue[0].at_edge + 0.01)
        fail($sformatf("bench missed the edge at %0.3f ns planned for a transfer", xfer_queue[0].at_edge));
      if ((xfer_queue[0].at_edge == 0.0 && !bus_reset_at(now) && !bus_reset_at(next_edge)) ||
          (xfer_queue[0].at_edge > 0.0 && xfer_queue[0].at_edge < next_edge + 0.01)) begin
        addr_x = xfer_queue.pop_front();
        addr_pending = 1'b1;
        outcome[addr_x.id].drive_t = now;
        hsel = addr_x.sel;
        haddr = addr_x.addr;
        hwrite = addr_x.write;
        hsize = addr_x.size;
        htrans = addr_x.trans;
      end
    end
    if (!addr_pending) drive_idle();
    if (data_pending && data_x.write && data_waits == 0) hwdata = data_x.wdata;
    else if (!data_pending && !quiet_bus) hwdata = 32'(rng_next());

    // what the next edge will see
    if (bus_reset_at(now) && now - bus_assert_t > HCLK_NS && hreadyout !== 1'b0)
      fail("hreadyout high during hresetn, where the slave holds it low");
    s_ready = (data_pending && !data_x.sel) ? 1'b1 : hreadyout;
    s_resp = (data_pending && !data_x.sel) ? 1'b0 : hresp;
    s_rdata = hrdata;
  endtask

  // the master acts just after each falling edge, so that requests made at the edge are seen in order
  event master_tick;

  always @(negedge hclk) begin
    #0.001;
    master_step();
    ->master_tick;
  end

  // bus tasks
  task automatic bus_read(input logic [11:0] addr, output bit err, output logic [31:0] data);
    int id;
    id = bus_issue(addr, 1'b0, '0);
    bus_wait(id);
    if (outcome[id].aborted) fail($sformatf("read of %03h cut by a bus reset outside a reset test step", addr));
    err = outcome[id].err;
    data = outcome[id].rdata;
  endtask

  task automatic bus_write(input logic [11:0] addr, input logic [31:0] data, output bit err);
    int id;
    id = bus_issue(addr, 1'b1, data);
    bus_wait(id);
    if (outcome[id].aborted) fail($sformatf("write of %03h cut by a bus reset outside a reset test step", addr));
    err = outcome[id].err;
  endtask

  task automatic read_ok(input logic [11:0] addr, output logic [31:0] data, input string what);
    bit err;
    bus_read(addr, err, data);
    if (err) fail($sformatf("%s: read of %03h got ERROR", what, addr));
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] data;
    read_ok(addr, data, what);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: read of %03h gave %08h, expected %08h (mask %08h)", what, addr, data, expected, mask));
  endtask

  task automatic expect_read_error(input logic [11:0] addr, input logic [2:0] size, input string what);
    int id;
    id = bus_issue(addr, 1'b0, '0, size);
    bus_wait(id);
    if (!outcome[id].err) fail($sformatf("%s: read of %03h (hsize %0d) got OKAY, expected ERROR", what, addr, size));
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] data, input bit want_error, input string what);
    bit err;
    bus_write(addr, data, err);
    if (err != want_error)
      fail($sformatf("%s: write of %08h to %03h got %s, expected %s", what, data, addr,
                     err ? "ERROR" : "OKAY", want_error ? "ERROR" : "OKAY"));
  endtask

  // shadow of the configuration
  logic [31:0] sh_ctrl = CTRL_RESET;
  logic [31:0] sh_enable[4] = '{default: 0};
  logic [31:0] sh_cfg[256] = '{default: 0};
  bit sh_cfg_known[256] = '{default: 0};
  bit ever_enabled[128] = '{default: 0};
  int disabled_at[128] = '{default: -1};
  bit drain_checked[128] = '{default: 0};
  int drain_checks = 0;

  task automatic note_write(input logic [11:0] addr, input logic [31:0] data);
    int word;
    if (addr == A_CTRL) begin
      sh_ctrl = data & CTRL_FIELDS;
    end else if (addr >= 12'h020 && addr <= 12'h02C) begin
      word = int'(addr[3:2]);
      for (int b = 0; b < 32; b++) begin
        if (32 * word + b >= fingers) continue;
        if (data[b]) ever_enabled[32 * word + b] = 1'b1;
        if (sh_enable[word][b] && !data[b]) begin
          disabled_at[32 * word + b] = stream_pos;
          drain_checked[32 * word + b] = 1'b0;
        end
      end
      sh_enable[word] = data & finger_mask(word);
    end else if (addr >= 12'h800 && addr[3] == 1'b0) begin
      word = 2 * int'(addr[10:4]) + int'(addr[2]);
      sh_cfg[word] = data;
      sh_cfg_known[word] = 1'b1;
    end
  endtask

  task automatic core_reset_shadow();
    sh_ctrl = CTRL_RESET;
    for (int w = 0; w < 4; w++) sh_enable[w] = '0;
    for (int n = 0; n < 128; n++) begin
      ever_enabled[n] = 1'b0;
      disabled_at[n] = -1;
      drain_checked[n] = 1'b0;
    end
  endtask

  task automatic check_readback(input logic [11:0] addr, input string what);
    int word;
    if (addr == A_CTRL) begin
      expect_read(A_CTRL, sh_ctrl, 32'hFFFF_FFFF, what);
    end else if (addr >= 12'h020 && addr <= 12'h02C) begin
      word = int'(addr[3:2]);
      expect_read(addr, sh_enable[word], 32'hFFFF_FFFF, what);
    end else if (addr >= 12'h800 && addr[3] == 1'b0) begin
      word = 2 * int'(addr[10:4]) + int'(addr[2]);
      if (int'(addr[10:4]) < fingers && sh_cfg_known[word]) expect_read(addr, sh_cfg[word], 32'hFFFF_FFFF, what);
    end
  endtask

  // antenna stream and soft-symbol port
  bit stream_on = 1'b0;
  bit stream_done = 1'b0;
  bit stream_junk = 1'b0;
  int stream_pos = 0;
  int stream_phase = 0;
  real stream_t0 = 0.0;
  real frame_driven_t = -1.0;

  // samples of the frame-slip run, marked where the run plans it
  bit slip_on = 1'b0;
  bit frame_between = 1'b0;
  int slip_sent = 0;
  int slip_phase = 0;
  real slip_t0 = 0.0;
  int slip_marks[$];

  int ready_mode = 0;
  real ready_block_from = 1.0e12;
  real ready_block_to = 1.0e12;
  int async_checks = 0;
  int ready_hold = 0;
  int ready_state = 0;

  bit monitor_on = 1'b0;
  bit cand_pending = 1'b0;
  logic [51:0] cand_word = '0;
  real cand_t = 0.0;
  bit prev_stalled = 1'b0;
  logic [51:0] prev_word = '0;
  real prev_t = 0.0;

  int cur_group = 0;
  int exp_pos = 0;
  bit subsequence_mode = 1'b0;
  int delivered = 0;
  real window_start = 1.0e12;
  real window_end = 1.0e12;
  int window_count = 0;

  function automatic real sample_time(input int index);
    return stream_t0 + real'(index) * real'(SAMPLE_CYCLES) * period_ns;
  endfunction

  function automatic string symbol_text(input logic [51:0] w);
    return $sformatf("user %0d symbol %0d I %0d Q %0d", w[51:44], w[43:32], $signed(w[31:16]), $signed(w[15:0]));
  endfunction

  task automatic deliver(input logic [51:0] w, input real t);
    int k;
    delivered++;
    if (t >= window_start && t < window_end) window_count++;
    if (subsequence_mode) begin
      k = exp_pos;
      while (k < group_last[cur_group] && exp_words[k] != w) k++;
      if (k == group_last[cur_group])
        fail($sformatf("soft symbol %0d (%s) is not in the expected list after position %0d",
                       delivered, symbol_text(w), exp_pos));
      exp_pos = k + 1;
    end else begin
      if (exp_pos >= group_last[cur_group])
        fail($sformatf("extra soft symbol %0d (%s): all %0d expected in this part have arrived",
                       delivered, symbol_text(w), group_last[cur_group] - group_first[cur_group]));
      if (exp_words[exp_pos] != w)
        fail($sformatf("soft symbol %0d: expected %s (line %0d), got %s", delivered,
                       symbol_text(exp_words[exp_pos]), exp_pos + 1, symbol_text(w)));
      exp_pos++;
    end
  endtask

  task automatic close_group();
    if (cur_group + 1 >= group_first.size())
      fail("a core reset has no separator line left in the expected symbols");
    cur_group++;
    exp_pos = group_first[cur_group];
  endtask

  function automatic logic [51:0] port_word();
    return {1'b0, sym_user, 2'b00, sym_symbol, sym_i, sym_q};
  endfunction

  task automatic core_negedge();
    real now;
    logic [51:0] w;
    now = $realtime;
    core_cycles++;

    // antenna samples
    if (stream_on) begin
      if (stream_phase == 0) begin
        if (stream_pos < stim_count) begin
          ant_valid = 1'b1;
          ant_frame = stim_frame[stream_pos];
          ant_sample = stim_data[stream_pos];
          if (stim_frame[stream_pos] && rst_core_n) frame_driven_t = now;
          stream_pos++;
        end else begin
          ant_valid = 1'b0;
          ant_frame = 1'b0;
          stream_on = 1'b0;
          stream_done = 1'b1;
        end
      end else begin
        ant_valid = 1'b0;
        if (stream_junk) begin
          ant_frame = 1'(rng_next());
          ant_sample = rng_next();
        end else begin
          ant_frame = 1'b0;
        end
      end
      stream_phase = (stream_phase == SAMPLE_CYCLES - 1) ? 0 : stream_phase + 1;
    end else if (slip_on) begin
      if (slip_phase == 0) begin
        if (slip_sent == 0) slip_t0 = now;
        ant_valid = 1'b1;
        ant_frame = slip_marks.size() != 0 && slip_marks[0] == slip_sent;
        if (ant_frame) void'(slip_marks.pop_front());
        ant_sample = rng_next();
        slip_sent++;
      end else begin
        ant_valid = 1'b0;
        ant_frame = frame_between;
      end
      slip_phase = (slip_phase == SAMPLE_CYCLES - 1) ? 0 : slip_phase + 1;
    end else if (stream_junk && !stream_done) begin
      ant_frame = 1'(rng_next());
      ant_sample = rng_next();
    end

    // decoder readiness
    if (now >= ready_block_from && now < ready_block_to) begin
      sym_ready = 1'b0;
    end else case (ready_mode)
      0: sym_ready = 1'b1;
      1: sym_ready = rand_below(16) != 0;
      default: begin
        if (ready_hold == 0) begin
          ready_state = rand_below(3);
          case (ready_state)
            0: ready_hold = 2000 + rand_below(18000);
            1: ready_hold = 500 + rand_below(4000);
            default: ready_hold = 200 + rand_below(2000);
          endcase
        end
        ready_hold--;
        case (ready_state)
          0: sym_ready = 1'b0;
          1: sym_ready = 1'(rng_next());
          default: sym_ready = 1'b1;
        endcase
      end
    endcase

    if (!monitor_on) return;

    if (!rst_core_n) begin
      if (sym_valid !== 1'b0) fail("sym_valid not low during the core reset");
      prev_stalled = 1'b0;
      return;
    end
    if ($isunknown(sym_valid)) fail("sym_valid unknown");
    w = port_word();
    if (prev_stalled && !(core_assert_t > prev_t && core_assert_t <= now)) begin
      if (sym_valid !== 1'b1) fail("sym_valid fell while sym_ready was low");
      if (w !== prev_word)
        fail($sformatf("sym_ outputs changed while stalled: %s became %s", symbol_text(prev_word), symbol_text(w)));
    end
    prev_stalled = sym_valid && !sym_ready;
    prev_word = w;
    prev_t = now;
    if (sym_valid) begin
      if ($isunknown(w)) fail("sym_ outputs unknown while sym_valid is high");
      if (sym_ready) begin
        cand_pending = 1'b1;
        cand_word = w;
        cand_t = now;
      end
    end
  endtask

  always @(negedge clk_core) core_negedge();

  always @(posedge clk_core) begin
    if (cand_pending) begin
      cand_pending = 1'b0;
      if (rst_core_n && !(core_assert_t > cand_t && core_assert_t <= $realtime)) deliver(cand_word, $realtime);
    end
  end

  // resets
  task automatic schedule_reset(input int kind, input real t_assert, input real length);
    if (t_assert < $realtime + 0.01) fail($sformatf("bench scheduled a reset for %0.3f ns, in the past", t_assert));
    if ((kind & KIND_BUS) != 0) begin
      bus_assert_t = t_assert;
      bus_release_t = t_assert + length;
    end
    if ((kind & KIND_CORE) != 0) begin
      core_assert_t = t_assert;
      core_release_t = t_assert + length;
    end
    fork
      begin
        logic valid_before;
        logic ready_before;
        wait_until(t_assert);
        valid_before = sym_valid;
        ready_before = hreadyout;
        if ((kind & KIND_CORE) != 0) begin
          rst_core_n = 1'b0;
          if (monitor_on) close_group();
        end
        if ((kind & KIND_BUS) != 0) hresetn = 1'b0;

        // both resets assert without waiting for a clock edge
        #(ASYNC_NS);
        if ((kind & KIND_CORE) != 0) begin
          if (sym_valid !== 1'b0)
            fail($sformatf("sym_valid still %b %0.2f ns after rst_core_n fell, before any clock edge", sym_valid, ASYNC_NS));
          if (valid_before === 1'b1) async_checks++;
        end
        if ((kind & KIND_BUS) != 0) begin
          if (hreadyout !== 1'b0)
            fail($sformatf("hreadyout still %b %0.2f ns after hresetn fell, before any clock edge", hreadyout, ASYNC_NS));
          if (ready_before === 1'b1) async_checks++;
        end
        #(length - ASYNC_NS);
        if ((kind & KIND_CORE) != 0) rst_core_n = 1'b1;
        if ((kind & KIND_BUS) != 0) hresetn = 1'b1;
      end
    join_none
  endtask

  always begin
    #1000;
    if ($realtime > deadline) fail($sformatf("watchdog: run still going at %0.0f ns", $realtime));
  end

  // register checks common to every run
  task automatic check_reset_state(input string what);
    logic [31:0] data;
    expect_read(A_ID, ID_BASE + 32'(lanes), 32'hFFFF_FFFF, what);
    expect_read(A_CTRL, CTRL_RESET, 32'hFFFF_FFFF, what);
    expect_read(A_INVALID, 32'h0, 32'h0000_FFFF, what);
    expect_read(A_DROP, 32'h0, 32'h0000_FFFF, what);
    expect_read(A_ZERO_NORM, 32'h0, 32'h0000_FFFF, what);
    for (int w = 0; w < 4; w++) begin
      expect_read(enable_reg(w), 32'h0, 32'hFFFF_FFFF, what);
      expect_read(busy_reg(w), 32'h0, 32'hFFFF_FFFF, what);
      expect_read(valid_reg(w), 32'h0, 32'hFFFF_FFFF, what);
    end
    read_ok(A_STATUS, data, what);
    if (data != 32'h0) fail($sformatf("%s: STATUS %08h, expected frame_seen, busy and frame_slip low", what, data));
  endtask

  task automatic read_identity();
    logic [31:0] data;
    read_ok(A_ID, data, "identity");
    // the metal revision in bits [11:8] is left to the checks of the whole word
    if (data[31:12] != ID_BASE[31:12] || data[7:0] < 8'd3 || data[7:0] > 8'd5)
      fail($sformatf("ID reads %08h, expected BA0Bx003 to BA0Bx005", data));
    lanes = int'(data[7:0]);
    fingers = 24 * lanes;
    enable_words = (fingers + 31) / 32;
  endtask

  // register access rules
  task automatic register_rules();
    int f;
    int id[6];
    logic [31:0] lo;
    logic [31:0] hi;
    logic [31:0] bad;
    f = rand_below(fingers);

    expect_write(A_ID, 32'h1234_5678, 1'b1, "ID is read-only");
    expect_read(A_ID, ID_BASE + 32'(lanes), 32'hFFFF_FFFF, "ID after a write");
    expect_write(A_STATUS, 32'hFFFF_FFFF, 1'b0, "STATUS write clears frame_slip");
    expect_write(A_STATUS | 12'h2, 32'hFFFF_FFFF, 1'b1, "write to STATUS not word aligned");
    expect_write(busy_reg(0), 32'hFFFF_FFFF, 1'b1, "BUSY is read-only");
    expect_write(valid_reg(1), 32'hFFFF_FFFF, 1'b1, "VALID is read-only");
    expect_write(state_reg(f, 0), 32'h0, 1'b1, "state word is read-only");
    expect_write(state_reg(f, 1), 32'h0, 1'b1, "state word is read-only");
    read_ok(state_reg(f, 0), lo, "state word read");

    expect_write(A_CTRL, 32'h001F_0000, 1'b0, "CTRL write");
    expect_read(A_CTRL, 32'h001F_0000, 32'hFFFF_FFFF, "CTRL forget shift 0 reads as written");
    expect_write(A_CTRL, 32'hFFFF_FFFF, 1'b0, "CTRL write");
    expect_read(A_CTRL, 32'h001F_0007, 32'hFFFF_FFFF, "CTRL bits outside its fields read 0");
    expect_write(A_CTRL, CTRL_RESET, 1'b0, "CTRL restore");
    expect_read(A_CTRL, CTRL_RESET, 32'hFFFF_FFFF, "CTRL restore");
    for (int k = 0; k < 3; k++) expect_write(A_INVALID + 12'(4 * k), 32'hFFFF_FFFF, 1'b0, "counter write clears");
    expect_read(A_INVALID, 32'h0, 32'h0000_FFFF, "counter after clear");

    expect_read_error(12'h00C, 3'd2, "unmapped address");
    expect_read_error(12'h01C, 3'd2, "unmapped address");
    expect_read_error(12'h050, 3'd2, "unmapped address");
    expect_read_error(12'h100, 3'd2, "unmapped address");
    expect_read_error(12'h7FC, 3'd2, "unmapped address");
    expect_read_error(cfg_reg(fingers, 0), 3'd2, "finger beyond the last");
    expect_read_error(12'hFF4, 3'd2, "finger beyond the last");
    expect_write(12'h00C, 32'h1, 1'b1, "write to an unmapped address");
    expect_read_error(12'h005, 3'd2, "address not word aligned");
    expect_read_error(cfg_reg(f, 0) | 12'h2, 3'd2, "address not word aligned");
    expect_write(A_CTRL | 12'h3, 32'h0000_0003, 1'b1, "write to an address not word aligned");
    expect_read(A_CTRL, CTRL_RESET, 32'hFFFF_FFFF, "CTRL after a refused unaligned write");
    expect_write(cfg_reg(fingers, 1), 32'h1, 1'b1, "write beyond the last finger");
    for (int s = 0; s < 8; s++)
      if (s != 2) expect_read_error(A_CTRL, 3'(s), "transfer size other than a word");
    id[0] = bus_issue(A_CTRL, 1'b1, 32'h0000_0003, 3'd1);
    bus_wait(id[0]);
    if (!outcome[id[0]].err) fail("halfword write to CTRL got OKAY");
    expect_read(A_CTRL, CTRL_RESET, 32'hFFFF_FFFF, "CTRL after a halfword write");

    lo = random_cfg_word(0);
    lo[31:26] = 6'(rng_next());
    expect_write(cfg_reg(f, 0), lo, 1'b0, "configuration write");
    note_write(cfg_reg(f, 0), lo);
    expect_read(cfg_reg(f, 0), lo, 32'hFFFF_FFFF, "configuration low word with reserved bits");
    bad = lo;
    bad[25:24] = 2'd3;
    expect_write(cfg_reg(f, 0), bad, 1'b1, "spreading factor code 3");
    expect_read(cfg_reg(f, 0), lo, 32'hFFFF_FFFF, "configuration after a refused write");

    hi = 32'(rng_next());
    hi[10:0] = 11'd1199;
    hi[20:12] = 9'd383;
    hi[30:24] = 7'd127;
    expect_write(cfg_reg(f, 1), hi, 1'b0, "largest offset and look-back");
    note_write(cfg_reg(f, 1), hi);
    expect_read(cfg_reg(f, 1), hi, 32'hFFFF_FFFF, "configuration high word with reserved bits");
    bad = hi;
    bad[10:0] = 11'd1200;
    expect_write(cfg_reg(f, 1), bad, 1'b1, "offset 1200");
    bad[10:0] = 11'd2047;
    expect_write(cfg_reg(f, 1), bad, 1'b1, "offset 2047");
    bad = hi;
    bad[20:12] = 9'd384;
    expect_write(cfg_reg(f, 1), bad, 1'b1, "look-back 384");
    bad[20:12] = 9'd511;
    expect_write(cfg_reg(f, 1), bad, 1'b1, "look-back 511");
    expect_read(cfg_reg(f, 1), hi, 32'hFFFF_FFFF, "configuration after refused writes");

    if (fingers % 32 != 0 || fingers < 128) begin
      expect_write(enable_reg(fingers / 32), ~finger_mask(fingers / 32), 1'b0, "enable bits beyond the last finger");
      expect_read(enable_reg(fingers / 32), 32'h0, 32'hFFFF_FFFF, "enable bits beyond the last finger read 0");
    end
    expect_write(enable_reg(f / 32), 32'h1 << (f % 32), 1'b0, "enable one finger");
    expect_read(enable_reg(f / 32), 32'h1 << (f % 32), 32'hFFFF_FFFF, "enable read-back");
    expect_write(cfg_reg(f, 0), random_cfg_word(0), 1'b1, "configuration of an enabled finger");
    expect_write(cfg_reg(f, 1), random_cfg_word(1), 1'b1, "configuration of an enabled finger");
    expect_read(cfg_reg(f, 0), lo, 32'hFFFF_FFFF, "enabled finger's configuration kept");
    expect_write(enable_reg(f / 32), 32'h0, 1'b0, "disable the finger");
    expect_read(busy_reg(f / 32), 32'h0, 32'hFFFF_FFFF, "no finger busy before any frame");

    // idle, busy and unselected transfers
    id[0] = bus_issue(A_CTRL, 1'b1, 32'h0000_0003, 3'd2, 2'b00, 1'b1);
    id[1] = bus_issue(A_CTRL, 1'b1, 32'h0000_0003, 3'd2, 2'b01, 1'b1);
    id[2] = bus_issue(A_CTRL, 1'b1, 32'h0000_0003, 3'd2, 2'b10, 1'b0);
    id[3] = bus_issue(cfg_reg(f, 0), 1'b1, ~lo, 3'd2, 2'b10, 1'b0);
    bus_wait(id[3]);
    expect_read(A_CTRL, CTRL_RESET, 32'hFFFF_FFFF, "CTRL after IDLE, BUSY and unselected transfers");
    expect_read(cfg_reg(f, 0), lo, 32'hFFFF_FFFF, "configuration after an unselected write");

    // pipelined transfers
    lo = random_cfg_word(0);
    id[0] = bus_issue(cfg_reg(f, 0), 1'b1, lo);
    id[1] = bus_issue(cfg_reg(f, 0), 1'b0, '0);
    id[2] = bus_issue(A_CTRL, 1'b1, 32'h0005_0003);
    id[3] = bus_issue(A_CTRL, 1'b0, '0);
    id[4] = bus_issue(cfg_reg(f, 0), 1'b1, lo | 32'h0300_0000);
    id[5] = bus_issue(cfg_reg(f, 0), 1'b0, '0);
    bus_wait(id[5]);
    if (outcome[id[0]].err || outcome[id[1]].err || outcome[id[2]].err || outcome[id[3]].err)
      fail("back-to-back transfers got ERROR");
    if (outcome[id[1]].rdata !== lo) fail($sformatf("back-to-back read after write gave %08h, expected %08h", outcome[id[1]].rdata, lo));
    if (outcome[id[3]].rdata !== 32'h0005_0003) fail("back-to-back CTRL read after write is wrong");
    if (!outcome[id[4]].err) fail("back-to-back refused write got OKAY");
    if (outcome[id[5]].err || outcome[id[5]].rdata !== lo) fail("read after a refused back-to-back write is wrong");
    note_write(cfg_reg(f, 0), lo);
    expect_write(A_CTRL, CTRL_RESET, 1'b0, "CTRL restore");
  endtask

  // case-driven runs
  int scratch = -1;
  bit scratch_toggle = 1'b0;
  int resets_done = 0;
  real worst_offset = -100.0;
  real last_poll_t = 0.0;
  int poll_count = 0;

  task automatic pick_scratch();
    bit used[128];
    int word;
    for (int n = 0; n < 128; n++) used[n] = 1'b0;
    foreach (bus_ops[k]) begin
      if (bus_ops[k].op > 2) continue;
      if (bus_ops[k].addr >= 12'h800) used[int'(bus_ops[k].addr[10:4])] = 1'b1;
      if (bus_ops[k].addr >= 12'h020 && bus_ops[k].addr <= 12'h02C) begin
        word = int'(bus_ops[k].addr[3:2]);
        for (int b = 0; b < 32; b++) if (bus_ops[k].data[b]) used[32 * word + b] = 1'b1;
      end
    end
    scratch = -1;
    for (int n = fingers - 1; n >= 0; n--)
      if (!used[n]) begin
        scratch = n;
        break;
      end
  endtask

  // a disabled finger has drained by the second seg_start after its stop, which follows the write by
  // at most two segment periods, so BUSY and VALID must both be clear some five segments on
  task automatic drain_check();
    logic [31:0] busy;
    logic [31:0] valid;
    int n;
    for (int w = 0; w < enable_words; w++) begin
      bit due;
      due = 1'b0;
      for (int b = 0; b < 32; b++) begin
        n = 32 * w + b;
        if (n < fingers && disabled_at[n] >= 0 && !drain_checked[n] && !sh_enable[w][b] &&
            stream_pos - disabled_at[n] >= DRAIN_SAMPLES)
          due = 1'b1;
      end
      if (!due) continue;
      read_ok(busy_reg(w), busy, "BUSY after a drain");
      read_ok(valid_reg(w), valid, "VALID after a drain");
      for (int b = 0; b < 32; b++) begin
        n = 32 * w + b;
        if (n >= fingers || disabled_at[n] < 0 || drain_checked[n] || sh_enable[w][b] ||
            stream_pos - disabled_at[n] < DRAIN_SAMPLES)
          continue;
        if (busy[b]) fail($sformatf("finger %0d still busy %0d samples after it was disabled", n, stream_pos - disabled_at[n]));
        if (valid[b]) fail($sformatf("finger %0d keeps VALID %0d samples after it was disabled", n, stream_pos - disabled_at[n]));
        drain_checked[n] = 1'b1;
        drain_checks++;
      end
    end
  endtask

  function automatic bit drain_due();
    for (int n = 0; n < fingers; n++)
      if (disabled_at[n] >= 0 && !drain_checked[n] && !sh_enable[n / 32][n % 32] && stream_pos - disabled_at[n] >= DRAIN_SAMPLES)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic poll_registers();
    logic [31:0] busy[4];
    logic [31:0] valid[4];
    logic [31:0] data;
    logic [31:0] status_before;
    int n;
    poll_count++;
    last_poll_t = $realtime;
    for (int w = 0; w < enable_words; w++) check_readback(enable_reg(w), "ENABLE during traffic");
    check_readback(A_CTRL, "CTRL during traffic");
    read_ok(A_STATUS, status_before, "STATUS during traffic");
    for (int w = 0; w < 4; w++) read_ok(busy_reg(w), busy[w], "BUSY during traffic");
    for (int w = 0; w < 4; w++) read_ok(valid_reg(w), valid[w], "VALID during traffic");
    for (int w = 0; w < 4; w++) begin
      if ((valid[w] & ~busy[w]) != 0)
        fail($sformatf("VALID_%0d %08h has fingers that BUSY_%0d %08h read before it did not show", w, valid[w], w, busy[w]));
      if (((busy[w] | valid[w]) & ~finger_mask(w)) != 0)
        fail($sformatf("BUSY_%0d or VALID_%0d shows fingers beyond the last", w, w));
      for (int b = 0; b < 32; b++) begin
        n = 32 * w + b;
        if (n >= fingers || !busy[w][b] || sh_enable[w][b]) continue;
        if (!ever_enabled[n])
          fail($sformatf("finger %0d busy but never enabled since reset", n));
        if (disabled_at[n] >= 0 && stream_pos - disabled_at[n] > 5 * SEGMENT_SAMPLES && !stream_done)
          fail($sformatf("finger %0d still busy %0d samples after it was disabled", n, stream_pos - disabled_at[n]));
      end
    end
    read_ok(A_STATUS, data, "STATUS during traffic");

    // a finger that starts stays busy for a whole segment, far longer than these reads
    if (!status_before[1] && !data[1] && (busy[0] | busy[1] | busy[2] | busy[3]) != 0)
      fail("STATUS shows no finger busy before and after BUSY reads that show one");
    if (frame_driven_t > core_release_t + 4.0 * period_ns && frame_driven_t < $realtime - 200.0 && !data[0])
      fail("STATUS frame_seen low after a frame start was sent");
    if (frame_driven_t < core_release_t && data[0])
      fail("STATUS frame_seen high with no frame start since the core reset");
  endtask

  function automatic real reset_assert_time(input int index);
    real t;
    t = sample_time(index > 0 ? index - 1 : 0) + real'(2 + rand_below(9)) * period_ns + rand_real(0.1, 0.9) * period_ns;
    return t;
  endfunction

  real reset_times[int];
  int during_reset_xfers = 0;
  int first_okay = 0;
  int first_error = 0;

  // a transfer while the core is in reset is answered ERROR at once
  task automatic check_reset_error(input int id, input real t_release, input string where);
    during_reset_xfers++;
    if (!outcome[id].err)
      fail($sformatf("%s transfer to %03h during the core reset got OKAY", where, outcome[id].addr));
    if (outcome[id].waits > 1 + ERROR_SLACK)
      fail($sformatf("%s ERROR to %03h during the core reset came after %0d wait states", where, outcome[id].addr, outcome[id].waits - 1));
    if (outcome[id].end_t > t_release)
      fail($sformatf("%s transfer to %03h during the core reset answered only after the reset ended", where, outcome[id].addr));
  endtask

  task automatic reset_step(input int pos);
    bus_op_t op;
    int kind;
    real length;
    real t_assert;
    real t_release;
    real first_edge;
    int flight;
    int id;
    int first;
    logic [11:0] probe_addr;
    logic [31:0] probe_value;
    logic [31:0] data;
    int next_op_index;

    op = bus_ops[pos];
    kind = op.op == 3 ? KIND_CORE : (op.op == 4 ? KIND_BUS : KIND_BOTH);
    length = real'(op.data);
    t_assert = reset_times[pos];
    bus_idle_wait();
    if ($realtime > t_assert - 8.0 * HCLK_NS) begin
      note($sformatf("reset of sample %0d asserted late, bus traffic before it overran", op.index));
      t_assert = $realtime + 8.0 * HCLK_NS;
    end
    t_assert = clear_of_edges(t_assert, length);
    t_release = t_assert + length;
    if ((kind & KIND_CORE) != 0) ready_block_to = t_release;
    if (scratch >= 0 && sh_cfg_known[2 * scratch]) begin
      probe_addr = cfg_reg(scratch, 0);
      probe_value = sh_cfg[2 * scratch];
    end else begin
      probe_addr = A_ID;
      probe_value = ID_BASE + 32'(lanes);
    end

    // a transfer in flight as the reset asserts
    wait_until(t_assert - real'(1 + rand_below(6)) * HCLK_NS - HCLK_NS / 2.0);
    flight = bus_issue(probe_addr, 1'b0, '0);
    schedule_reset(kind, t_assert, length);
    if ((kind & KIND_CORE) != 0) core_reset_shadow();
    while (!outcome[flight].done) @(master_tick);
    if (!outcome[flight].aborted) begin
      if (outcome[flight].end_t < t_assert && outcome[flight].err)
        fail($sformatf("read of %03h finished before the reset with ERROR", probe_addr));
      if (!outcome[flight].err && outcome[flight].rdata !== probe_value)
        fail($sformatf("read of %03h cut by the reset returned OKAY with %08h, expected %08h",
                       probe_addr, outcome[flight].rdata, probe_value));
      if (((kind & KIND_CORE) != 0) && outcome[flight].end_t > t_release)
        fail($sformatf("read of %03h in flight at the core reset was held until the reset ended", probe_addr));
    end

    // transfers during a core reset
    if (kind == KIND_CORE) begin
      wait_until(next_hclk_edge(t_assert) + 3.0 * HCLK_NS - HCLK_NS / 2.0 - 0.01);
      while ($realtime + 6.0 * HCLK_NS < t_release) begin
        if (scratch >= 0 && scratch_toggle) id = bus_issue(cfg_reg(scratch, 1), 1'b1, ~sh_cfg[2 * scratch + 1]);
        else id = bus_issue(A_ID, 1'b0, '0);
        scratch_toggle = !scratch_toggle;
        bus_wait(id);
        check_reset_error(id, t_release, "");
      end
    end

    // first cycle after the release
    wait_until(t_release - 2.0 * HCLK_NS);
    bus_idle_wait();
    first_edge = next_hclk_edge(t_release);
    if ($realtime > first_edge - HCLK_NS) begin
      note($sformatf("transfer cut by the reset of sample %0d ran past its end, first-cycle access moved", op.index));
      first_edge = next_hclk_edge($realtime + 1.5 * HCLK_NS);
    end
    first = bus_issue(probe_addr, 1'b0, '0, 3'd2, 2'b10, 1'b1, first_edge);
    bus_wait(first);
    if (outcome[first].aborted) fail("access in the first cycle after the reset was cut");
    if (outcome[first].err) first_error++;
    else first_okay++;
    if (!outcome[first].err && outcome[first].rdata !== probe_value)
      fail($sformatf("access in the first cycle after the reset returned OKAY with %08h, expected %08h",
                     outcome[first].rdata, probe_value));
    wait_until(first_edge + real'(WINDOW_EDGES) * HCLK_NS);
    expect_read(probe_addr, probe_value, 32'hFFFF_FFFF, "retry after the reset window");
    if (scratch >= 0) check_readback(cfg_reg(scratch, 1), "scratch finger after writes during the reset");
    resets_done++;

    // state after the reset, while no case write is due
    next_op_index = (pos + 1 < bus_ops.size()) ? bus_ops[pos + 1].index : stim_count;
    if (sample_time(next_op_index + 6) > $realtime + 20.0 * xfer_avg_ns) begin
      check_readback(A_CTRL, "CTRL after the reset");
      for (int w = 0; w < enable_words; w++) check_readback(enable_reg(w), "ENABLE after the reset");
      if ((kind & KIND_CORE) != 0) begin
        for (int w = 0; w < enable_words; w++) expect_read(busy_reg(w), 32'h0, 32'hFFFF_FFFF, "BUSY after the core reset");
        for (int w = 0; w < enable_words; w++) expect_read(valid_reg(w), 32'h0, 32'hFFFF_FFFF, "VALID after the core reset");
        for (int k = 0; k < 3; k++) expect_read(A_INVALID + 12'(4 * k), 32'h0, 32'h0000_FFFF, "counters after the core reset");
        read_ok(A_STATUS, data, "STATUS after the core reset");
        if (frame_driven_t < t_release && data[0]) fail("frame_seen still high after the core reset");
      end
    end else if (sample_time(next_op_index + 6) > $realtime + 5.0 * xfer_avg_ns) begin
      check_readback(A_CTRL, "CTRL after the reset");
      check_readback(enable_reg(0), "ENABLE after the reset");
      if ((kind & KIND_CORE) != 0) begin
        expect_read(A_INVALID, 32'h0, 32'h0000_FFFF, "INVALID_COUNT after the core reset");
        read_ok(A_STATUS, data, "STATUS after the core reset");
        if (frame_driven_t < t_release && data[0]) fail("frame_seen still high after the core reset");
      end
    end else begin
      note($sformatf("register state after the reset of sample %0d left unread, a case write is due", op.index));
    end
  endtask

  // a case write may land up to ten samples either side of its index
  task automatic case_write(input bus_op_t op);
    bit err;
    real offset;
    bus_write(op.addr, op.data, err);
    offset = ($realtime - sample_time(op.index)) / (real'(SAMPLE_CYCLES) * period_ns);
    if (offset > worst_offset) worst_offset = offset;
    if (offset < -10.0 || (offset > 10.0 && op.index < stim_count))
      fail($sformatf("bench applied the write for sample %0d at sample %0.1f, outside the ten-sample allowance",
                     op.index, real'(op.index) + offset));
    if (err != (op.op == 2))
      fail($sformatf("case write of %08h to %03h before sample %0d got %s, expected %s", op.data, op.addr, op.index,
                     err ? "ERROR" : "OKAY", op.op == 2 ? "ERROR" : "OKAY"));
    if (!err) note_write(op.addr, op.data);
    check_readback(op.addr, $sformatf("read-back of the write before sample %0d", op.index));
  endtask

  task automatic run_case_ops();
    int pos;
    int last;
    int index;
    real due;
    real start;
    foreach (bus_ops[k])
      if (bus_ops[k].op >= 3) begin
        reset_times[k] = clear_of_edges(reset_assert_time(bus_ops[k].index), real'(bus_ops[k].data));
        if (bus_ops[k].op != 4 && ready_block_from > 1.0e11)
          ready_block_from = reset_times[k] - 3.0 * SEGMENT_SAMPLES * SAMPLE_CYCLES * period_ns;
      end
    pos = 0;
    while (pos < bus_ops.size()) begin
      if (bus_ops[pos].op >= 3) begin
        reset_step(pos);
        pos++;
        continue;
      end
      index = bus_ops[pos].index;
      last = pos;
      while (last < bus_ops.size() && bus_ops[last].index == index && bus_ops[last].op <= 2) last++;
      if (last < bus_ops.size() && bus_ops[last].index == index) due = reset_times[last] - 10.0 * HCLK_NS;
      else due = sample_time(index);
      start = due - real'(last - pos) * xfer_avg_ns - 2.0 * HCLK_NS;
      while (!stream_done && $realtime + 16.0 * xfer_avg_ns < start &&
             $realtime - last_poll_t > 3.0 * SEGMENT_SAMPLES * SAMPLE_CYCLES * period_ns)
        poll_registers();
      while ($realtime + SAMPLE_CYCLES * period_ns < start) begin
        if (!stream_done && $realtime + 4.0 * xfer_avg_ns < start && drain_due()) drain_check();
        else wait_until($realtime + SAMPLE_CYCLES * period_ns);
      end
      wait_until(start);
      for (int k = pos; k < last; k++) case_write(bus_ops[k]);
      pos = last;
    end
  endtask

  task automatic start_stream();
    @(negedge clk_core);
    stream_t0 = $realtime + period_ns;
    stream_phase = 0;
    stream_pos = 0;
    stream_on = 1'b1;
  endtask

  task automatic workload_window();
    logic [31:0] valid;
    bit all_valid;
    int first;
    int slots;
    real ksps;
    all_valid = 1'b0;
    while (!all_valid && !stream_done) begin
      all_valid = 1'b1;
      for (int w = 0; w < enable_words; w++) begin
        read_ok(valid_reg(w), valid, "VALID in the workload");
        if (valid != sh_enable[w]) all_valid = 1'b0;
      end
      if (!all_valid) wait_until($realtime + SEGMENT_SAMPLES * SAMPLE_CYCLES * period_ns);
    end
    if (!all_valid) fail("the workload's fingers never all had valid weights");
    first = ((stream_pos + 3 * SEGMENT_SAMPLES) / SEGMENT_SAMPLES + 1) * SEGMENT_SAMPLES;
    slots = (stim_count - 2 * SEGMENT_SAMPLES - first) / SLOT_SAMPLES;
    if (slots < 1) fail($sformatf("the workload holds no whole slot after convergence (valid at sample %0d of %0d)", stream_pos, stim_count));
    window_start = sample_time(first);
    window_end = sample_time(first + slots * SLOT_SAMPLES);
    wait_until(window_end + period_ns);
    ksps = real'(window_count) * 1.0e6 / (real'(slots) * real'(SLOT_CYCLES) * period_ns);
    $display("workload window: samples %0d to %0d, %0d slots, %0d soft symbols", first, first + slots * SLOT_SAMPLES, slots, window_count);
    $display("FIGURE soft_symbol_ksps %0.1f", ksps);
  endtask

  task automatic drain_and_count();
    logic [31:0] count[3];
    real limit;
    limit = $realtime + 10.0 * SEGMENT_SAMPLES * SAMPLE_CYCLES * period_ns;
    ready_mode = (ready_mode == 2) ? 0 : ready_mode;
    while ($realtime < limit) begin
      if (!subsequence_mode && cur_group == group_first.size() - 1 && exp_pos == group_last[cur_group]) break;
      @(negedge clk_core);
    end
    wait_until($realtime + 2.0 * SEGMENT_SAMPLES * SAMPLE_CYCLES * period_ns);
    wait_until(sample_time(stim_count) + DRAIN_CYCLES * period_ns);
    if (cur_group != group_first.size() - 1)
      fail($sformatf("%0d core resets ran, the expected symbols have %0d separators", resets_core(), group_first.size() - 1));
    for (int k = 0; k < 3; k++) read_ok(A_INVALID + 12'(4 * k), count[k], "counters at the end");
    if (subsequence_mode) begin
      if (32'(delivered) + count[1] != 32'(expected_total))
        fail($sformatf("%0d soft symbols delivered and DROP_COUNT %0d, expected %0d in all", delivered, count[1], expected_total));
      if (count[1] == 0) fail("back-pressure run dropped no symbol, the FIFO was never full");
      if (delivered == 0) fail("back-pressure run delivered no symbol");
    end else begin
      if (exp_pos != group_last[cur_group])
        fail($sformatf("only %0d of %0d expected soft symbols arrived%s", exp_pos - group_first[cur_group],
                       group_last[cur_group] - group_first[cur_group], cur_group > 0 ? " after the last core reset" : ""));
      if (count[1][15:0] != cnt_expected[1])
        fail($sformatf("DROP_COUNT %0d, expected %0d", count[1], cnt_expected[1]));
    end
    if (count[0][15:0] != cnt_expected[0]) fail($sformatf("INVALID_COUNT %0d, expected %0d", count[0], cnt_expected[0]));
    if (count[2][15:0] != cnt_expected[2]) fail($sformatf("ZERO_NORM_COUNT %0d, expected %0d", count[2], cnt_expected[2]));
    if ((count[0] | count[1] | count[2]) > 32'hFFFF) fail("counter bits above 15 set");
  endtask

  function automatic int resets_core();
    int n;
    n = 0;
    foreach (bus_ops[k]) if (bus_ops[k].op == 3 || bus_ops[k].op == 5) n++;
    return n;
  endfunction

  function automatic int core_only_resets();
    int n;
    n = 0;
    foreach (bus_ops[k]) if (bus_ops[k].op == 3) n++;
    return n;
  endfunction

  task automatic idle_checks();
    logic [31:0] data;
    if (delivered != 0) fail("soft symbols appeared with no finger enabled");
    for (int k = 0; k < 3; k++) expect_read(A_INVALID + 12'(4 * k), 32'h0, 32'hFFFF_FFFF, "idle counters");
    for (int w = 0; w < 4; w++) begin
      expect_read(enable_reg(w), 32'h0, 32'hFFFF_FFFF, "idle ENABLE");
      expect_read(busy_reg(w), 32'h0, 32'hFFFF_FFFF, "idle BUSY");
      expect_read(valid_reg(w), 32'h0, 32'hFFFF_FFFF, "idle VALID");
    end
    read_ok(A_STATUS, data, "idle STATUS");
    if (data[1:0] != 2'b01) fail($sformatf("idle STATUS %08h, expected frame_seen high and busy low", data));
  endtask

  // unit clock gates in the idle run, seen by the watchers that the gate-watch bench binds into the design
  // the back end holds its clocks until the third segment start after the core reset, at sample 191 here
  localparam int GATE_SETTLE_SAMPLES = 3 * SEGMENT_SAMPLES + 2;
  localparam int GATE_CHECK_CYCLES = 64;
  localparam int GATE_SLOTS = 32;

  bit gate_watch = 1'b0;
  bit gates_closed = 1'b0;
  bit gates_forced = 1'b0;
  int gate_cells = 0;
  string gate_names[GATE_SLOTS];
  int gate_clock_edges[GATE_SLOTS] = '{default: 0};
  int gate_open_cycles[GATE_SLOTS] = '{default: 0};
  int gate_edges[GATE_SLOTS] = '{default: 0};
  int gate_wrappers = 0;
  int writer_watchers = 0;
  int writer_edges = 0;
  longint gate_window_from = 0;

  function automatic int gate_register(input string name);
    int index;
    index = gate_cells < GATE_SLOTS ? gate_cells : GATE_SLOTS - 1;
    gate_names[index] = name;
    gate_cells++;
    return index;
  endfunction

  task automatic gate_census();
    if (gate_cells != lanes + 4)
      fail($sformatf("gate watch: watchers on %0d clock gate cells, expected %0d (one for each lane and four for the back end)",
                     gate_cells, lanes + 4));
    if (gate_wrappers > 0 && writer_watchers != 1)
      fail($sformatf("gate watch: %0d sample writer watchers in a design that keeps its clock gate modules", writer_watchers));
  endtask

  task automatic gate_window_open(input bit forced);
    @(negedge clk_core);
    for (int k = 0; k < GATE_SLOTS; k++) begin
      gate_clock_edges[k] = 0;
      gate_open_cycles[k] = 0;
      gate_edges[k] = 0;
    end
    writer_edges = 0;
    gate_window_from = core_cycles;
    if (forced) gates_forced = 1'b1;
    else gates_closed = 1'b1;
  endtask

  // the clock into every gate, and the sample writer's, must run through the window
  task automatic gate_window_close(input string what);
    longint cycles;
    bit forced;
    @(negedge clk_core);
    forced = gates_forced;
    gates_closed = 1'b0;
    gates_forced = 1'b0;
    cycles = core_cycles - gate_window_from;
    for (int k = 0; k < gate_cells; k++) begin
      if (longint'(gate_clock_edges[k]) < cycles - 1)
        fail($sformatf("%s: clock into %s ran %0d edges in %0d cycles", what, gate_names[k], gate_clock_edges[k], cycles));
      if (forced && longint'(gate_edges[k]) < cycles - 1)
        fail($sformatf("%s: %s passed %0d edges in %0d cycles with scan_mode high", what, gate_names[k], gate_edges[k], cycles));
      if (!forced && gate_open_cycles[k] != 0)
        fail($sformatf("%s: enable or test enable of %s high in %0d of %0d cycles with no finger assigned",
                       what, gate_names[k], gate_open_cycles[k], cycles));
      if (!forced && gate_edges[k] != 0)
        fail($sformatf("%s: %s passed %0d edges with no finger assigned", what, gate_names[k], gate_edges[k]));
    end
    if (!forced && writer_watchers > 0 && longint'(writer_edges) < cycles - 1)
      fail($sformatf("%s: the sample writer's clock ran %0d edges in %0d cycles", what, writer_edges, cycles));
    if (forced) $display("gate watch, %s: %0d clock gates open for %0d cycles", what, gate_cells, cycles);
    else if (writer_watchers > 0)
      $display("gate watch, %s: %0d clock gates closed for %0d cycles, the sample writer clocked in each", what, gate_cells, cycles);
    else
      $display("gate watch, %s: %0d clock gates closed for %0d cycles, no sample writer module to watch", what, gate_cells, cycles);
  endtask

  task automatic gate_watch_idle();
    wait (stream_pos >= GATE_SETTLE_SAMPLES);
    gate_window_open(1'b0);
  endtask

  // scan_mode must open every gate without scan_en, and the gates must close again once it falls
  task automatic scan_mode_gates();
    @(negedge clk_core);
    scan_mode = 1'b1;
    gate_window_open(1'b1);
    repeat (GATE_CHECK_CYCLES) @(negedge clk_core);
    gate_window_close("scan_mode high");
    scan_mode = 1'b0;
    repeat (2) @(negedge clk_core);
    gate_window_open(1'b0);
    repeat (GATE_CHECK_CYCLES) @(negedge clk_core);
    gate_window_close("scan_mode low again");
  endtask

  // case files are read beside the bench's own source tree, so that a patched copy of the project reads its own
  function automatic string case_folder();
    string path;
    int slashes;
    path = `__FILE__;
    slashes = 0;
    for (int k = path.len() - 1; k > 0; k--) begin
      if (path[k] == "/") slashes++;
      if (slashes == 2) return {path.substr(0, k), "tests/cases/"};
    end
    return "tests/cases/";
  endfunction

  task automatic run_case(input string name);
    string base;
    real length_ns;
    base = {case_folder(), name};
    load_stim({base, ".stim.hex"});
    load_bus({base, ".bus.hex"});
    load_exp({base, ".exp.hex"});
    load_cnt({base, ".cnt.hex"});
    if (resets_core() != group_first.size() - 1)
      fail($sformatf("%s: %0d core resets in the bus file against %0d separators", name, resets_core(), group_first.size() - 1));
    length_ns = real'(stim_count) * SAMPLE_CYCLES * period_ns;
    deadline = $realtime + 1.5 * length_ns + real'(bus_ops.size()) * 4000.0 + 2.0e6;
    $display("case %s: %0d samples, %0d bus operations, %0d soft symbols expected, from %s", name, stim_count,
             bus_ops.size(), expected_total, base);

    check_reset_state("state after reset");
    if (name == "limits" || name == "reconfig") register_rules();
    pick_scratch();
    if (scratch >= 0) begin
      for (int h = 0; h < 2; h++) begin
        sh_cfg[2 * scratch + h] = random_cfg_word(h);
        expect_write(cfg_reg(scratch, h), sh_cfg[2 * scratch + h], 1'b0, "scratch finger configuration");
        note_write(cfg_reg(scratch, h), sh_cfg[2 * scratch + h]);
      end
    end

    subsequence_mode = name == "backpressure";
    case (name)
      "workload", "idle": begin
        ready_mode = 0;
        stream_junk = 1'b0;
        quiet_bus = 1'b1;
      end
      "backpressure": begin
        ready_mode = 2;
        stream_junk = 1'b1;
      end
      default: begin
        ready_mode = 1;
        stream_junk = 1'b1;
      end
    endcase
    monitor_on = 1'b1;
    if (name == "idle" && gate_watch) begin
      gate_census();
      fork
        gate_watch_idle();
      join_none
    end
    start_stream();
    run_case_ops();
    if (name == "workload") workload_window();
    while (!stream_done) begin
      if ($realtime - last_poll_t > 3.0 * SEGMENT_SAMPLES * SAMPLE_CYCLES * period_ns && name != "workload") poll_registers();
      else if (drain_due()) drain_check();
      else @(negedge clk_core);
    end
    drain_and_count();
    if (name == "idle") idle_checks();
    if (name == "idle" && gate_watch) begin
      if (!gates_closed) fail("gate watch: the idle window never opened");
      gate_window_close("idle run");
      scan_mode_gates();
    end
    if (poll_count > 0) poll_registers();
    $display("case %s: %0d soft symbols delivered, %0d resets, %0d register polls, latest write %0.1f samples after its index",
             name, delivered, resets_done, poll_count, worst_offset);
    if (resets_done > 0)
      $display("case %s: %0d transfers during core resets, first-cycle accesses OKAY %0d, ERROR %0d",
               name, during_reset_xfers, first_okay, first_error);
    if (core_only_resets() > 0 && during_reset_xfers == 0) fail("no transfer was made during the core reset");
    if (resets_done > 0) $display("case %s: %0d resets asserted on a high sym_valid or hreadyout", name, async_checks);
    if (resets_core() > 0 && async_checks == 0) fail("no core reset asserted while sym_valid was high");
    if (drain_checks > 0 || poll_count > 0) $display("case %s: %0d fingers seen drained", name, drain_checks);
  endtask

  // both resets between two cases of one run, and a fresh start for the second case
  task automatic between_cases();
    real t;
    monitor_on = 1'b0;
    stream_on = 1'b0;
    ant_valid = 1'b0;
    ant_frame = 1'b0;
    bus_idle_wait();
    t = clear_of_edges($realtime + 20.0 * HCLK_NS, RESET_NS);
    schedule_reset(KIND_BOTH, t, RESET_NS);
    core_reset_shadow();
    wait_until(t + RESET_NS + 12.0 * HCLK_NS);
    stim_data.delete();
    stim_frame.delete();
    bus_ops.delete();
    exp_words.delete();
    group_first.delete();
    group_last.delete();
    reset_times.delete();
    stim_count = 0;
    expected_total = 0;
    delivered = 0;
    exp_pos = 0;
    cur_group = 0;
    stream_done = 1'b0;
    stream_pos = 0;
    frame_driven_t = -1.0;
    resets_done = 0;
    worst_offset = -100.0;
    last_poll_t = $realtime;
    poll_count = 0;
    during_reset_xfers = 0;
    first_okay = 0;
    first_error = 0;
    async_checks = 0;
    drain_checks = 0;
    cand_pending = 1'b0;
    prev_stalled = 1'b0;
    ready_block_from = 1.0e12;
    ready_block_to = 1.0e12;
    scratch = -1;
  endtask

  // reset sweep
  int sweep_points = 0;
  int sweep_ok = 0;
  int sweep_error = 0;
  int sweep_cut = 0;

  task automatic sweep_readback_all(input string what);
    for (int n = 0; n < fingers; n++)
      for (int h = 0; h < 2; h++) expect_read(cfg_reg(n, h), sh_cfg[2 * n + h], 32'hFFFF_FFFF, what);
  endtask

  task automatic sweep_measure(input logic [11:0] addr, input bit write, output int edges);
    int id;
    int length;
    edges = 0;
    for (int k = 0; k < 6; k++) begin
      wait_hclk(rand_below(3));
      id = bus_issue(addr, write, addr == A_CTRL ? sh_ctrl : sh_cfg[0]);
      bus_wait(id);
      if (outcome[id].err) fail("sweep measurement transfer got ERROR");
      length = int'((outcome[id].end_t - outcome[id].drive_t + 0.5 * HCLK_NS) / HCLK_NS);
      if (length > edges) edges = length;
    end
  endtask

  function automatic string kind_name(input int kind);
    case (kind)
      KIND_CORE: return "rst_core_n";
      KIND_BUS: return "hresetn";
      default: return "both";
    endcase
  endfunction

  function automatic string direction_name(input bit write);
    return write ? "write" : "read";
  endfunction

  task automatic sweep_point(input int kind, input bit cfg_target, input bit write, input int offset);
    int n;
    int half;
    int word;
    logic [11:0] addr;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [31:0] high_enable;
    int id;
    int first;
    int other;
    int other_word;
    logic [31:0] other_value;
    real t_assert;
    real t_release;
    real first_edge;
    bit completed_before;
    bit performed_ok;
    bit first_write;
    string where;

    sweep_points++;
    n = rand_below(fingers < 64 ? fingers : 64);
    half = rand_below(2);
    word = 2 * n + half;
    where = $sformatf("sweep %0d (reset %s, %s %s, offset %0d)", sweep_points, kind_name(kind),
                      direction_name(write), cfg_target ? "configuration" : "CTRL", offset);

    // known state
    data = random_ctrl();
    expect_write(A_CTRL, data, 1'b0, where);
    note_write(A_CTRL, data);
    high_enable = (fingers > 64) ? (32'(rng_next()) & finger_mask(2)) : 32'h0;
    if (fingers > 64) begin
      expect_write(enable_reg(2), high_enable, 1'b0, where);
      note_write(enable_reg(2), high_enable);
    end
    addr = cfg_target ? cfg_reg(n, half) : A_CTRL;
    old_value = cfg_target ? sh_cfg[word] : sh_ctrl;
    if (cfg_target) begin
      new_value = random_cfg_word(half);
      if (new_value == old_value) new_value[31] = ~new_value[31];
    end else begin
      new_value = random_ctrl();
      if (new_value == old_value) new_value[20] = ~new_value[20];
    end
    wait_hclk(rand_below(4));

    // swept transfer and reset
    id = bus_issue(addr, write, new_value);
    while (outcome[id].drive_t == 0.0) @(master_tick);
    t_assert = clear_of_edges(outcome[id].drive_t + real'(offset) * HCLK_NS + rand_real(0.5, 19.5), RESET_NS);
    t_release = t_assert + RESET_NS;
    schedule_reset(kind, t_assert, RESET_NS);
    bus_wait(id);
    completed_before = !outcome[id].aborted && outcome[id].end_t < t_assert;
    performed_ok = 1'b0;
    if (outcome[id].aborted) begin
      sweep_cut++;
    end else begin
      if (outcome[id].err) sweep_error++;
      else sweep_ok++;
      if (completed_before && outcome[id].err) fail($sformatf("%s: transfer ended ERROR before the reset", where));
      if (!outcome[id].err && !write && outcome[id].rdata !== old_value)
        fail($sformatf("%s: OKAY read returned %08h, expected %08h", where, outcome[id].rdata, old_value));
      performed_ok = write && !outcome[id].err;
      if (((kind & KIND_CORE) != 0) && outcome[id].end_t > t_release)
        fail($sformatf("%s: transfer in flight at the core reset was held until the reset ended", where));
    end

    // during a core reset
    if (kind == KIND_CORE) begin
      wait_until(next_hclk_edge(t_assert) + 3.0 * HCLK_NS - HCLK_NS / 2.0 - 0.01);
      while ($realtime + 6.0 * HCLK_NS < t_release) begin
        first = bus_issue(scratch_toggle ? A_ID : cfg_reg(n, 1 - half), scratch_toggle ? 1'b0 : 1'b1, ~sh_cfg[2 * n + 1 - half]);
        scratch_toggle = !scratch_toggle;
        bus_wait(first);
        check_reset_error(first, t_release, where);
      end
    end

    // first cycle after the release
    wait_until(t_release - 2.0 * HCLK_NS);
    bus_idle_wait();
    first_edge = next_hclk_edge(t_release);
    if ($realtime > first_edge - HCLK_NS) begin
      note($sformatf("%s: swept transfer ran past the reset, first-cycle access moved", where));
      first_edge = next_hclk_edge($realtime + 1.5 * HCLK_NS);
    end
    other = (n + 1 + rand_below(fingers - 1)) % fingers;
    other_word = 2 * other + rand_below(2);
    first_write = (sweep_points % 3) == 0 && (other >= 64 ? !high_enable[other % 32] : 1'b1) && other != n;
    other_value = random_cfg_word(other_word % 2);
    if (first_write) first = bus_issue(cfg_reg(other, other_word % 2), 1'b1, other_value, 3'd2, 2'b10, 1'b1, first_edge);
    else if (sweep_points % 3 == 1) first = bus_issue(A_ID, 1'b0, '0, 3'd2, 2'b10, 1'b1, first_edge);
    else first = bus_issue(cfg_reg(other, other_word % 2), 1'b0, '0, 3'd2, 2'b10, 1'b1, first_edge);
    bus_wait(first);
    if (outcome[first].aborted) fail($sformatf("%s: access in the first cycle after the reset was cut", where));
    if (outcome[first].err) first_error++;
    else first_okay++;
    if (!outcome[first].err && !first_write) begin
      data = (sweep_points % 3 == 1) ? ID_BASE + 32'(lanes) : sh_cfg[other_word];
      if (outcome[first].rdata !== data)
        fail($sformatf("%s: OKAY read in the first cycle after the reset gave %08h, expected %08h", where, outcome[first].rdata, data));
    end
    wait_until(first_edge + real'(WINDOW_EDGES) * HCLK_NS);
    expect_read(A_ID, ID_BASE + 32'(lanes), 32'hFFFF_FFFF, {where, ": retry after the window"});

    // outcome of the first-cycle write
    if (first_write) begin
      read_ok(cfg_reg(other, other_word % 2), data, where);
      if (!outcome[first].err && data !== other_value)
        fail($sformatf("%s: OKAY write in the first cycle after the reset was not performed (%08h, expected %08h)", where, data, other_value));
      if (data !== other_value && data !== sh_cfg[other_word])
        fail($sformatf("%s: first-cycle write left %08h, neither old %08h nor new %08h", where, data, sh_cfg[other_word], other_value));
      sh_cfg[other_word] = data;
    end

    // the addressed word
    if ((kind & KIND_CORE) != 0) sh_ctrl = CTRL_RESET;
    if (cfg_target) begin
      read_ok(addr, data, where);
      if (write) begin
        if (performed_ok && data !== new_value)
          fail($sformatf("%s: OKAY write not performed, word %08h, expected %08h", where, data, new_value));
        if (data !== new_value && data !== old_value)
          fail($sformatf("%s: addressed word %08h, neither old %08h nor new %08h", where, data, old_value, new_value));
      end else if (data !== old_value) begin
        fail($sformatf("%s: read changed the word to %08h from %08h", where, data, old_value));
      end
      sh_cfg[word] = data;
    end else if (!((kind & KIND_CORE) != 0)) begin
      read_ok(A_CTRL, data, where);
      if (write) begin
        if (performed_ok && data !== new_value) fail($sformatf("%s: OKAY CTRL write not performed (%08h)", where, data));
        if (data !== new_value && data !== old_value) fail($sformatf("%s: CTRL %08h, neither old nor new", where, data));
      end else if (data !== old_value) begin
        fail($sformatf("%s: CTRL changed by a read to %08h", where, data));
      end
      sh_ctrl = data;
    end

    // nothing else changed
    if ((kind & KIND_CORE) != 0) begin
      for (int w = 0; w < 4; w++) sh_enable[w] = '0;
    end
    expect_read(A_CTRL, sh_ctrl, 32'hFFFF_FFFF, {where, ": CTRL"});
    for (int w = 0; w < 4; w++) expect_read(enable_reg(w), sh_enable[w], 32'hFFFF_FFFF, {where, ": ENABLE"});
    expect_read(cfg_reg(n, 1 - half), sh_cfg[2 * n + 1 - half], 32'hFFFF_FFFF, {where, ": other half"});
    if (n + 1 < fingers) expect_read(cfg_reg(n + 1, half), sh_cfg[2 * (n + 1) + half], 32'hFFFF_FFFF, {where, ": next finger"});
    if (n > 0) expect_read(cfg_reg(n - 1, half), sh_cfg[2 * (n - 1) + half], 32'hFFFF_FFFF, {where, ": previous finger"});
    expect_read(cfg_reg(0, 0), sh_cfg[0], 32'hFFFF_FFFF, {where, ": finger 0"});
    for (int k = 0; k < 3; k++) expect_read(A_INVALID + 12'(4 * k), 32'h0, 32'hFFFF_FFFF, {where, ": counters"});
    read_ok(A_STATUS, data, where);
    if (data[0]) fail($sformatf("%s: frame_seen high with no antenna samples", where));
  endtask

  task automatic run_sweep();
    int edges[4];
    int kinds[3];
    kinds = '{KIND_CORE, KIND_BUS, KIND_BOTH};
    deadline = $realtime + 20.0e6;
    quiet_bus = 1'b0;
    check_reset_state("state after reset");
    for (int n = 0; n < fingers; n++)
      for (int h = 0; h < 2; h++) begin
        sh_cfg[2 * n + h] = random_cfg_word(h);
        expect_write(cfg_reg(n, h), sh_cfg[2 * n + h], 1'b0, "sweep configuration");
        sh_cfg_known[2 * n + h] = 1'b1;
      end
    sweep_measure(cfg_reg(0, 0), 1'b0, edges[0]);
    sweep_measure(cfg_reg(0, 0), 1'b1, edges[1]);
    sweep_measure(A_CTRL, 1'b0, edges[2]);
    sweep_measure(A_CTRL, 1'b1, edges[3]);
    $display("sweep: transfer lengths in hclk cycles, configuration read %0d write %0d, CTRL read %0d write %0d",
             edges[0], edges[1], edges[2], edges[3]);
    foreach (kinds[k]) begin
      for (int target = 0; target < 2; target++)
        for (int write = 0; write < 2; write++)
          for (int offset = 0; offset <= edges[2 * target + write] + 3; offset++)
            sweep_point(kinds[k], target == 0, write == 1, offset);
      sweep_readback_all($sformatf("every configuration word after the sweep of reset kind %0d", kinds[k]));
    end
    $display("sweep: %0d points, transfers ended OKAY %0d, ERROR %0d, cut by the bus reset %0d",
             sweep_points, sweep_ok, sweep_error, sweep_cut);
    $display("sweep: %0d transfers during core resets, first-cycle accesses OKAY %0d, ERROR %0d",
             during_reset_xfers, first_okay, first_error);
    if (during_reset_xfers == 0) fail("no transfer was made during a core reset");
    $display("sweep: %0d resets asserted on a high hreadyout", async_checks);
    if (async_checks == 0) fail("no bus reset asserted while hreadyout was high");
    if (sweep_ok == 0 || sweep_error == 0 || sweep_cut == 0)
      fail("the sweep did not see every outcome (OKAY, ERROR, cut)");
  endtask

  // frame-slip run
  localparam int FRAME_SAMPLES = 76800;
  localparam int INDEX_BITS = 13;
  localparam logic [31:0] STATUS_SEEN = 32'h0000_0001;
  localparam logic [31:0] STATUS_SLIP = 32'h0000_0005;

  string case_name = "";
  int cases_run = 0;
  string failed_cases[$];
  int frame_start = 0;

  // counted by the watcher that the second bench binds into the register block
  bit slip_watch = 1'b0;
  int slip_watchers = 0;
  int slip_coincidences = 0;

  typedef struct {
    real offset;
    real end_offset;
    bit slip;
    int same_cycle;
  } sweep_t;

  function automatic real slip_time(input int n);
    return slip_t0 + real'(n) * real'(SAMPLE_CYCLES) * period_ns;
  endfunction

  task automatic case_begin(input string name);
    case_name = name;
    case_failures = failures;
    cases_run++;
  endtask

  task automatic case_end();
    bit passed;
    passed = failures == case_failures;
    if (passed) begin
      $display("CASE %s PASS", case_name);
    end else begin
      $display("CASE %s FAIL (%0d failures)", case_name, failures - case_failures);
      failed_cases.push_back(case_name);
    end
  endtask

  task automatic mark_at(input int n);
    if (n <= slip_sent || (slip_marks.size() != 0 && n <= slip_marks[slip_marks.size() - 1]))
      fail($sformatf("%s: bench planned a frame mark at sample %0d out of order", case_name, n));
    else
      slip_marks.push_back(n);
  endtask

  // the mark on sample n has been captured and its set, if any, has acted
  task automatic settle(input int n);
    wait_until(slip_time(n) + 3.0 * period_ns);
  endtask

  task automatic expect_status(input logic [31:0] expected, input logic [31:0] mask, input string what);
    expect_read(A_STATUS, expected, mask, {case_name, ": ", what});
  endtask

  task automatic slip_now();
    int n;
    n = slip_sent + 8;
    mark_at(n);
    settle(n);
    frame_start = n;
  endtask

  task automatic reset_alone(input int kind);
    real t;
    bus_idle_wait();
    t = clear_of_edges($realtime + 20.0 * HCLK_NS, RESET_NS);
    schedule_reset(kind, t, RESET_NS);
    if ((kind & KIND_CORE) != 0) core_reset_shadow();
    wait_until(t + RESET_NS + real'(WINDOW_EDGES + 4) * HCLK_NS);
  endtask

  // The clear's core cycle is not seen at the ports, so the write is stepped by half a core cycle against the mark.
  // The bit must read 1 where the write ended before the set, 0 where it began after it, and change once between.
  // Where the watcher is bound, a point whose set and clear fall in one cycle must read 1.
  task automatic set_clear_sweep();
    sweep_t points[$];
    sweep_t point;
    real length;
    real set_edge;
    real target;
    real candidate;
    real error;
    real best_edge;
    real best_error;
    int best;
    int id;
    int changes;
    int same_cycle_points;
    int refused;
    logic [31:0] data;

    length = 0.0;
    refused = 0;
    for (int k = 0; k < 4; k++) begin
      id = bus_issue(A_STATUS, 1'b1, 32'(rng_next()));
      bus_wait(id);
      if (outcome[id].err) refused++;
      if (outcome[id].end_t - outcome[id].addr_t > length) length = outcome[id].end_t - outcome[id].addr_t;
    end

    // the sample and hclk edge nearest each planned offset
    set_edge = 1.5 * period_ns;
    target = set_edge - length - 2.0 * HCLK_NS;
    while (target < set_edge + 2.0 * HCLK_NS) begin
      bus_idle_wait();
      best = 0;
      best_edge = 0.0;
      best_error = 1.0e9;
      for (int n = slip_sent + 10; n < slip_sent + 110; n++) begin
        candidate = next_hclk_edge(slip_time(n) + target);
        error = candidate - slip_time(n) - target;
        if (error < best_error) begin
          best = n;
          best_edge = candidate;
          best_error = error;
        end
      end
      mark_at(best);
      slip_coincidences = 0;
      id = bus_issue(A_STATUS, 1'b1, 32'(rng_next()), 3'd2, 2'b10, 1'b1, best_edge);
      bus_wait(id);
      settle(best);
      read_ok(A_STATUS, data, case_name);
      if (outcome[id].err) refused++;
      point.offset = outcome[id].addr_t - slip_time(best);
      point.end_offset = outcome[id].end_t - slip_time(best);
      point.slip = data[2];
      point.same_cycle = slip_coincidences;
      points.push_back(point);
      target += period_ns / 2.0;
    end

    if (refused != 0) fail($sformatf("%s: %0d of %0d STATUS writes got ERROR", case_name, refused, points.size() + 4));

    // in order of offset
    for (int i = 1; i < points.size(); i++)
      for (int k = i; k > 0 && points[k].offset < points[k - 1].offset; k--) begin
        point = points[k];
        points[k] = points[k - 1];
        points[k - 1] = point;
      end

    changes = 0;
    same_cycle_points = 0;
    foreach (points[k]) begin
      if (points[k].end_offset <= set_edge && !points[k].slip)
        fail($sformatf("%s: write ended at %0.2f ns from the mark, before its set, and frame_slip reads 0",
                       case_name, points[k].end_offset));
      if (points[k].offset >= set_edge && points[k].slip)
        fail($sformatf("%s: write began at %0.2f ns from the mark, after its set, and frame_slip reads 1",
                       case_name, points[k].offset));
      if (k > 0 && points[k].slip != points[k - 1].slip) begin
        changes++;
        if (points[k].slip)
          fail($sformatf("%s: frame_slip reads 1 with the write at %0.2f ns, after 0 at %0.2f ns",
                         case_name, points[k].offset, points[k - 1].offset));
        else
          $display("%s: frame_slip reads 1 with the write's address phase at %0.2f ns from the mark, 0 from %0.2f ns",
                   case_name, points[k - 1].offset, points[k].offset);
      end
      if (points[k].same_cycle != 0) begin
        same_cycle_points++;
        if (!points[k].slip)
          fail($sformatf("%s: set and clear in one cycle, write at %0.2f ns, left frame_slip at 0",
                         case_name, points[k].offset));
      end
    end
    $display("%s: %0d points from %0.2f to %0.2f ns, STATUS writes of %0.0f ns", case_name, points.size(),
             points[0].offset, points[points.size() - 1].offset, length);
    if (changes != 1)
      fail($sformatf("%s: frame_slip changed %0d times over the sweep, expected once", case_name, changes));

    // the watcher can be bound only where the register block is kept, as are the clock gate wrappers
    if (slip_watch) begin
      if (slip_watchers == 0 && gate_wrappers > 0)
        fail($sformatf("%s: no watcher on the register block of a design that keeps its clock gate modules", case_name));
      else if (slip_watchers == 0)
        $display("%s: no register block to watch, the same-cycle point is not identified", case_name);
      else if (same_cycle_points == 0)
        fail($sformatf("%s: no point had its set and clear in one cycle", case_name));
      else
        $display("%s: %0d points with set and clear in one cycle", case_name, same_cycle_points);
    end
  endtask

  // the host clears as soon as it reads 1, then restarts its fingers, and a slip meanwhile must stay seen
  task automatic recovery_case();
    logic [31:0] data;
    logic [31:0] enable;
    int second;
    int polls;
    enable = 32'h0000_000F;
    for (int n = 0; n < 4; n++)
      for (int h = 0; h < 2; h++) begin
        sh_cfg[2 * n + h] = random_cfg_word(h);
        expect_write(cfg_reg(n, h), sh_cfg[2 * n + h], 1'b0, {case_name, ": configuration"});
      end
    expect_write(enable_reg(0), enable, 1'b0, {case_name, ": enable"});
    slip_now();

    read_ok(A_STATUS, data, case_name);
    if (!data[2]) fail($sformatf("%s: STATUS %08h after the first slip, frame_slip low", case_name, data));
    expect_write(A_STATUS, data, 1'b0, {case_name, ": clear"});
    expect_status(32'h0, 32'h0000_0004, "STATUS after the clear");
    expect_write(enable_reg(0), 32'h0, 1'b0, {case_name, ": disable"});
    second = slip_sent + 4;
    mark_at(second);

    // drain, rewrite and enable again
    polls = 0;
    do begin
      read_ok(busy_reg(0), data, case_name);
      polls++;
    end while ((data & enable) != 0 && polls < 200);
    if ((data & enable) != 0) fail($sformatf("%s: fingers still busy after %0d polls", case_name, polls));
    settle(second);
    for (int n = 0; n < 4; n++)
      for (int h = 0; h < 2; h++) begin
        sh_cfg[2 * n + h] = random_cfg_word(h);
        expect_write(cfg_reg(n, h), sh_cfg[2 * n + h], 1'b0, {case_name, ": configuration"});
      end
    expect_write(enable_reg(0), enable, 1'b0, {case_name, ": enable again"});
    expect_status(STATUS_SLIP, 32'hFFFF_FFFD, "STATUS after the recovery");
  endtask

  task automatic run_frame_slip();
    logic [31:0] clears[3];
    int first;
    int slip;
    int boundary;
    int n;
    int id;

    keep_going = 1'b1;
    deadline = $realtime + 1.5 * real'(FRAME_SAMPLES + 20000) * real'(SAMPLE_CYCLES) * period_ns;

    case_begin("id_revision");
    expect_read(A_ID, ID_BASE + 32'(lanes), 32'hFFFF_FFFF, case_name);
    case_end();

    @(negedge clk_core);
    slip_on = 1'b1;
    while (slip_sent == 0) @(negedge clk_core);

    // the first mark after the power-on reset, and one 5,000 samples later
    case_begin("slip_at_5000");
    first = 200;
    slip = first + 5000;
    mark_at(first);
    mark_at(slip);
    settle(first);
    expect_status(STATUS_SEEN, 32'hFFFF_FFFF, "STATUS after the first mark");
    wait_until(slip_time(slip - 20));
    expect_status(STATUS_SEEN, 32'hFFFF_FFFF, "STATUS before the mark at sample 5,000");
    settle(slip);
    expect_status(STATUS_SLIP, 32'hFFFF_FFFF, "STATUS after the mark at sample 5,000");
    case_end();
    frame_start = slip;

    // bus cases within the frame that the boundary mark ends
    case_begin("bus_reset_keeps");
    reset_alone(KIND_BUS);
    expect_status(STATUS_SLIP, 32'hFFFF_FFFF, "STATUS after hresetn alone");
    case_end();

    case_begin("unaligned_status_write");
    for (int k = 1; k < 4; k++) expect_write(A_STATUS | 12'(k), 32'hFFFF_FFFF, 1'b1, case_name);
    for (int size = 0; size < 2; size++) begin
      id = bus_issue(A_STATUS, 1'b1, 32'hFFFF_FFFF, 3'(size));
      bus_wait(id);
      if (!outcome[id].err) fail($sformatf("%s: STATUS write of hsize %0d got OKAY", case_name, size));
    end
    expect_status(STATUS_SLIP, 32'hFFFF_FFFF, "STATUS after refused writes");
    case_end();

    case_begin("status_write_okay");
    expect_write(A_STATUS, 32'hFFFF_FFFF, 1'b0, case_name);
    expect_write(A_STATUS, 32'h0, 1'b0, case_name);
    expect_write(A_STATUS, 32'(rng_next()), 1'b0, case_name);
    case_end();

    case_begin("mark_without_valid");
    expect_status(STATUS_SEEN, 32'hFFFF_FFFF, "STATUS before ant_frame without ant_valid");
    frame_between = 1'b1;
    wait_until(slip_time(slip_sent + 64));
    frame_between = 1'b0;
    wait_until($realtime + 3.0 * period_ns);
    expect_status(STATUS_SEEN, 32'hFFFF_FFFF, "STATUS after 64 samples with ant_frame high between them");
    case_end();

    case_begin("mark_on_boundary");
    boundary = frame_start + FRAME_SAMPLES;
    mark_at(boundary);
    wait_until(slip_time(boundary - 20));
    expect_status(STATUS_SEEN, 32'hFFFF_FFFF, "STATUS before the mark on the frame boundary");
    settle(boundary);
    expect_status(STATUS_SEEN, 32'hFFFF_FFFF, "STATUS after the mark on the frame boundary");
    case_end();
    frame_start = boundary;

    case_begin("status_write_clears");
    clears = '{32'hFFFF_FFFF, 32'h0, 32'(rng_next())};
    foreach (clears[k]) begin
      slip_now();
      expect_status(STATUS_SLIP, 32'hFFFF_FFFF, "STATUS after a mark off the boundary");
      expect_write(A_STATUS, clears[k], 1'b0, case_name);
      expect_status(STATUS_SEEN, 32'hFFFF_FFFF, $sformatf("STATUS after writing %08h to it", clears[k]));
    end
    case_end();

    case_begin("set_with_clear");
    set_clear_sweep();
    case_end();

    case_begin("core_reset_clears");
    slip_now();
    expect_status(STATUS_SLIP, 32'hFFFF_FFFF, "STATUS before the core reset");
    reset_alone(KIND_CORE);
    expect_status(32'h0, 32'hFFFF_FFFF, "STATUS after rst_core_n alone");
    case_end();

    case_begin("first_mark");
    n = slip_sent + 100;
    mark_at(n);
    settle(n);
    expect_status(STATUS_SEEN, 32'hFFFF_FFFF, "STATUS after the first mark since the core reset");
    case_end();

    // the first mark after a core reset sets nothing, so the second alone can set the bit
    case_begin("marks_back_to_back");
    reset_alone(KIND_CORE);
    n = slip_sent + 100;
    mark_at(n);
    mark_at(n + 1);
    settle(n + 1);
    expect_status(STATUS_SLIP, 32'hFFFF_FFFF, "STATUS after marks in two consecutive samples");
    case_end();

    // the second mark of each pair finds one index bit set, up to bit 12, since each higher bit costs most of a frame
    case_begin("mark_index_bits");
    for (int b = 1; b < INDEX_BITS; b++) begin
      reset_alone(KIND_CORE);
      n = slip_sent + 100;
      mark_at(n);
      mark_at(n + (1 << b));
      settle(n + (1 << b));
      expect_status(STATUS_SLIP, 32'hFFFF_FFFF, $sformatf("STATUS after marks %0d samples apart", 1 << b));
    end
    case_end();

    case_begin("slip_during_recovery");
    recovery_case();
    case_end();

    slip_on = 1'b0;
    ant_valid = 1'b0;
    ant_frame = 1'b0;
    $display("frame_slip: %0d cases, %0d failed", cases_run, failed_cases.size());
    foreach (failed_cases[k]) $display("frame_slip: case %s failed", failed_cases[k]);
  endtask

  // main
  initial begin
    real release_core;
    real release_bus;
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    keep_going = $test$plusargs("keep_going");
    gate_watch = $test$plusargs("gate_watch");
    slip_watch = $test$plusargs("slip_watch");
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.68;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 32'h5EED_0001;
      for (int k = 0; k < test_name.len(); k++) seed = seed * 31 + 32'(test_name[k]);
    end
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed};
    repeat (4) void'(rng_next());
    half_core = period_ns / 2.0;
    core_phase = rand_real(0.0, period_ns);
    hclk_phase = rand_real(0.0, HCLK_NS);
    $display("run %s: seed %0d, clk_core %0.3f ns from %0.3f ns, hclk 20 ns from %0.3f ns", test_name, seed, period_ns, core_phase, hclk_phase);
    if (period_ns < 1.0 || period_ns > 100.0) fail("period_ns out of range");

    fork
      begin
        #(core_phase);
        forever begin
          clk_core = 1'b1;
          #(half_core);
          clk_core = 1'b0;
          #(half_core);
        end
      end
      begin
        #(hclk_phase);
        forever begin
          hclk = 1'b1;
          #(HCLK_NS / 2.0);
          hclk = 1'b0;
          #(HCLK_NS / 2.0);
        end
      end
    join_none

    // power-on reset, each domain released at its own time
    release_core = clear_of_edges(400.0 + rand_real(0.0, 60.0), 0.0);
    release_bus = clear_of_edges(400.0 + rand_real(0.0, 60.0), 0.0);
    core_assert_t = 0.0;
    core_release_t = release_core;
    bus_assert_t = 0.0;
    bus_release_t = release_bus;
    fork
      begin
        wait_until(release_core);
        rst_core_n = 1'b1;
      end
      begin
        wait_until(release_bus);
        hresetn = 1'b1;
      end
    join
    wait_until((release_core > release_bus ? release_core : release_bus) + 10.0 * HCLK_NS);
    @(negedge hclk);
    master_on = 1'b1;
    cycles_at_start = core_cycles;
    wait_hclk(2);
    read_identity();

    // one call site for run_case: the simulator inlines each call, and a second one doubled the bench's code
    case (test_name)
      "workload", "newfinger", "backpressure", "reset_core", "reset_both":
        case_names = '{test_name};
      // the drain case rides in the reconfig run, which keeps the runs at twelve
      "reconfig":
        case_names = '{"reconfig", "drain"};
      // one run for both bus-reset cases, so that the frame-slip run fits the sign-off's twelve runs
      "reset_bus":
        case_names = '{"reset_bus", "reset_both"};
      "limits":
        case_names = '{"limits", "longrun"};
      "allfingers":
        case_names = '{"allfingers", "copies"};
      "idle":
        case_names = '{"idle", "restart"};
      // the frame-wrap case rides in the zeroweak run, which keeps the runs at twelve
      "zeroweak":
        case_names = '{"zeroweak", "framewrap"};
      "reset_sweep":
        run_sweep();
      "frame_slip":
        run_frame_slip();
      default:
        fail($sformatf("unknown test '%s'", test_name));
    endcase
    foreach (case_names[k]) begin
      if (k > 0) between_cases();
      run_case(case_names[k]);
    end

    $display("FIGURE cycles %0d", core_cycles - cycles_at_start);
    if (notes != 0) $display("%0d notes", notes);
    if (failed) begin
      $display("BENCH FAIL %s: %0d failures", test_name, failures);
      $error("%0d failures", failures);
      $finish;
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
