`timescale 1ns/1ps

module rake_directed_tb;

  localparam real HCLK_NS = 20.0;
  localparam real HCLK_PHASE = 7.3;
  localparam real CORE_PHASE = 2.1;
  localparam real RESET_NS = 320.0;
  localparam int SAMPLE_CYCLES = 15;
  localparam int SEGMENT_SAMPLES = 64;
  localparam int SEGMENT_CYCLES = 960;
  localparam int FRAME_SEGMENTS = 1200;
  localparam int TRANSFER_LIMIT = 2000;

  logic clk_core, hclk, rst_core_n, hresetn;
  logic ant_valid, ant_frame;
  logic [63:0] ant_sample;
  logic sym_ready;
  wire sym_valid;
  wire [15:0] sym_i, sym_q;
  wire [6:0] sym_user;
  wire [9:0] sym_symbol;
  logic hsel, hwrite;
  wire hready;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  wire hreadyout, hresp;
  wire [31:0] hrdata;
  logic scan_en, scan_mode;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  // single slave, so the bus ready is the slave's own
  assign hready = hreadyout;

  baobab_rake dut (.*);

  string test_name = "";
  real period_ns = 8.68;
  int lanes = 0;
  int finger_count = 0;
  longint cycle = -1;
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  // filled by the finger table watcher
  int pin_watchers = 0;
  longint pin_moves_on_edges = 0;
  int enable_drops = 0;

  task automatic fail(input string reason);
    $display("BENCH FAIL %s: %s (at %0.3f ns)", test_name, reason, $realtime);
    $error("%s", reason);
    $finish;
  endtask

  task automatic pin_fault(input string reason);
    $display("BENCH FAIL %s: %s", test_name, reason);
  endtask

  function automatic logic [31:0] random_word();
    random_state = random_state * 64'd6364136223846793005 + 64'd1442695040888963407;
    return random_state[63:32];
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  // clk_core edge k rises at CORE_PHASE + k period_ns, scheduled from the origin so that no rounding piles up
  function automatic real core_edge(input longint index);
    return CORE_PHASE + real'(index) * period_ns;
  endfunction

  function automatic longint core_edge_after(input real t);
    return longint'($floor((t - CORE_PHASE) / period_ns)) + 1;
  endfunction

  task automatic wait_cycle(input longint index);
    while (cycle < index) @(posedge clk_core);
  endtask

  task automatic wait_until(input real t);
    if (t > $realtime) #(t - $realtime);
  endtask

  // antenna stream, sample 0 with a frame mark
  bit streaming = 1'b0;
  longint stream_start = 0;
  int samples_sent = 0;
  int mark_plan[$];

  always @(negedge clk_core) begin
    bit marked;
    if (streaming && cycle >= stream_start && (cycle - stream_start) % SAMPLE_CYCLES == 0) begin
      marked = samples_sent == 0;
      if (mark_plan.size() != 0 && mark_plan[0] == samples_sent) begin
        marked = 1'b1;
        void'(mark_plan.pop_front());
      end
      ant_valid = 1'b1;
      ant_frame = marked;
      ant_sample = {random_word(), random_word()};
      samples_sent++;
    end else begin
      ant_valid = 1'b0;
      ant_frame = 1'b0;
    end
  end

  task automatic start_stream();
    samples_sent = 0;
    stream_start = cycle + 1;
    streaming = 1'b1;
  endtask

  // core edge after which sample n of the stream is driven
  function automatic longint sample_cycle(input int sample);
    return stream_start + longint'(SAMPLE_CYCLES) * sample;
  endfunction

  // first cycle of the finger's slot that serves segment k of the first frame, by the lane schedule
  function automatic longint slot_begin(input int finger, input int segment);
    int lane;
    lane = finger % lanes;
    return sample_cycle(SEGMENT_SAMPLES * segment + 63) + 3 + (40 * lane) / lanes + 40 * (finger / lanes);
  endfunction

  function automatic longint later(input longint a, input longint b);
    return a > b ? a : b;
  endfunction

  // ahb-lite master, one transfer in the address phase and one in the data phase
  typedef struct {
    int id;
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    real not_before;
  } transfer_t;

  transfer_t waiting[$];
  int issued = 0;
  bit finished[int];
  bit refused[int];
  logic [31:0] answer[int];
  real taken_at[int];
  real planned_at[int];

  function automatic int enqueue(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 input real not_before = 0.0);
    transfer_t item;
    item.id = issued;
    item.write = write;
    item.address = address;
    item.data = data;
    item.not_before = not_before;
    planned_at[item.id] = not_before;
    issued++;
    waiting.push_back(item);
    return item.id;
  endfunction

  task automatic bus_master();
    transfer_t address_item;
    transfer_t data_item;
    bit address_busy;
    bit data_busy;
    bit ready;
    bit response;
    logic [31:0] read_data;
    real edge_at;

    address_busy = 1'b0;
    data_busy = 1'b0;
    forever begin
      // what the coming edge will see, the slave's outputs being registers
      @(negedge hclk);
      ready = hreadyout === 1'b1;
      response = hresp === 1'b1;
      read_data = hrdata;
      @(posedge hclk);
      edge_at = $realtime;
      #1.0;
      if (!ready) continue;

      if (data_busy) begin
        refused[data_item.id] = response;
        answer[data_item.id] = read_data;
        finished[data_item.id] = 1'b1;
      end
      if (address_busy) taken_at[address_item.id] = edge_at;
      data_busy = address_busy;
      data_item = address_item;
      if (data_busy && data_item.write) hwdata = data_item.data;

      address_busy = waiting.size() != 0 && waiting[0].not_before < edge_at + HCLK_NS + 0.01;
      if (address_busy) begin
        address_item = waiting.pop_front();
        haddr = address_item.address;
        hwrite = address_item.write;
      end
      hsel = address_busy;
      htrans = address_busy ? 2'b10 : 2'b00;
    end
  endtask

  task automatic await(input int id);
    int edges;
    edges = 0;
    while (!finished.exists(id)) begin
      @(posedge hclk);
      edges++;
      if (edges > TRANSFER_LIMIT) fail($sformatf("bus transfer %0d hung for %0d hclk cycles", id, edges));
    end
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] data);
    int id;
    id = enqueue(1'b0, address, '0);
    await(id);
    if (refused[id]) fail($sformatf("read of %03h got ERROR", address));
    data = answer[id];
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
    int id;
    id = enqueue(1'b1, address, data);
    await(id);
    if (refused[id]) fail($sformatf("write of %08h to %03h got ERROR", data, address));
  endtask

  // register map
  function automatic logic [11:0] enable_address(input int finger);
    return 12'h020 + 12'(4 * (finger / 32));
  endfunction

  function automatic logic [11:0] busy_address(input int finger);
    return 12'h030 + 12'(4 * (finger / 32));
  endfunction

  // words 0 to 3: CFG_LO, CFG_HI, STATE_LO, STATE_HI
  function automatic logic [11:0] finger_address(input int finger, input int word);
    return 12'h800 + 12'(16 * finger + 4 * word);
  endfunction

  function automatic logic [31:0] config_low(input logic [23:0] code, input int sf);
    return {6'd0, 2'(sf), code};
  endfunction

  function automatic logic [31:0] config_high(input int offset, input int lookback, input int user);
    return {1'b0, 7'(user), 3'd0, 9'(lookback), 1'b0, 11'(offset)};
  endfunction

  // enables as last written
  logic [127:0] enabled = '0;

  function automatic logic [31:0] enable_word(input int finger);
    return enabled[32 * (finger / 32) +: 32];
  endfunction

  task automatic write_enables(input int first, input int second);
    bus_write(enable_address(first), enable_word(first));
    if (first / 32 != second / 32) bus_write(enable_address(second), enable_word(second));
  endtask

  task automatic enable_all();
    for (int word = 0; word * 32 < finger_count; word++) bus_write(12'h020 + 12'(4 * word), enabled[32 * word +: 32]);
  endtask

  task automatic finger_busy(input int finger, output bit busy);
    logic [31:0] word;
    bus_read(busy_address(finger), word);
    busy = word[finger % 32];
  endtask

  task automatic read_state(input int finger, output logic [49:0] state);
    logic [31:0] x;
    logic [31:0] y;
    bus_read(finger_address(finger, 2), x);
    bus_read(finger_address(finger, 3), y);
    state = {y[24:0], x[24:0]};
  endtask

  task automatic compare_states(input int finger, input int reference, input int segment, input string trial);
    logic [49:0] own;
    logic [49:0] expected;
    read_state(finger, own);
    read_state(reference, expected);
    if (own !== expected)
      fail($sformatf("%s: after segment %0d finger %0d holds generator state x %07h y %07h, its reference finger %0d x %07h y %07h",
                     trial, segment, finger, own[24:0], own[49:25], reference, expected[24:0], expected[49:25]));
  endtask

  // read once both fingers have written back the segment's state and before either writes the next one
  task automatic compare_segments(input int finger, input int reference, input int first, input int last,
                                  input string trial);
    for (int segment = first; segment <= last; segment++) begin
      wait_cycle(later(slot_begin(finger, segment), slot_begin(reference, segment)) + 120);
      compare_states(finger, reference, segment, trial);
    end
  endtask

  // a disabled finger drains within five segments of the write
  longint disabled_at[128];

  task automatic disable_pair(input int first, input int second);
    enabled[first] = 1'b0;
    enabled[second] = 1'b0;
    write_enables(first, second);
    disabled_at[first] = cycle;
    disabled_at[second] = cycle;
  endtask

  task automatic wait_idle(input int finger, input string trial);
    bit busy;
    forever begin
      finger_busy(finger, busy);
      if (!busy) break;
      if (cycle > disabled_at[finger] + 5 * SEGMENT_CYCLES)
        fail($sformatf("%s: finger %0d still busy five segments after it was disabled", trial, finger));
      wait_cycle(cycle + 200);
    end
  endtask

  // first offset whose slot of the finger the setup writes can still precede by the given cycles
  function automatic int next_offset(input int finger, input longint lead);
    int offset;
    offset = 0;
    while (slot_begin(finger, offset) - 40 < cycle + lead) offset++;
    return offset;
  endfunction

  // A write reaches the register block at the third clk_core edge after the slave raises its request, one hclk
  // cycle after the address phase. The address edge is picked so that the write lands nearest the wanted cycle.
  function automatic longint land_cycle(input real address_edge);
    return core_edge_after(address_edge + HCLK_NS) + 2;
  endfunction

  function automatic real address_edge_for(input longint landing);
    int first;
    real best;
    longint best_gap;
    real candidate;
    longint gap;
    first = int'($floor((core_edge(landing) - HCLK_PHASE) / HCLK_NS)) - 4;
    best = 0.0;
    best_gap = 1000;
    for (int k = 0; k < 8; k++) begin
      candidate = HCLK_PHASE + real'(first + k) * HCLK_NS;
      gap = land_cycle(candidate) - landing;
      if (gap < 0) gap = -gap;
      if (gap < best_gap) begin
        best = candidate;
        best_gap = gap;
      end
    end
    return best;
  endfunction

  function automatic string aim_text(input longint cycles);
    return cycles < 0 ? $sformatf("b%0d", cycles) : $sformatf("b+%0d", cycles);
  endfunction

  // sweep record: where the first write of each trial landed, and what came of it
  typedef struct {
    longint earliest;
    longint latest;
    string outcomes;
  } sweep_t;

  function automatic void note_trial(inout sweep_t sweep, input longint landing, input string outcome);
    if (sweep.outcomes.len() == 0 || landing < sweep.earliest) sweep.earliest = landing;
    if (sweep.outcomes.len() == 0 || landing > sweep.latest) sweep.latest = landing;
    sweep.outcomes = {sweep.outcomes, outcome};
  endfunction

  function automatic int count_of(input sweep_t sweep, input byte outcome);
    int total;
    total = 0;
    foreach (sweep.outcomes[k]) if (sweep.outcomes[k] == outcome) total++;
    return total;
  endfunction

  task automatic report_sweep(input string name, input sweep_t sweep, input string legend);
    $display("%s: %0d trials, the first write landing from %s to %s", name, sweep.outcomes.len(), aim_text(sweep.earliest),
             aim_text(sweep.latest));
    $display("%s: outcome by trial (%s): %s", name, legend, sweep.outcomes);
  endtask

  task automatic configure(input int finger, input logic [31:0] low, input logic [31:0] high);
    bus_write(finger_address(finger, 0), low);
    bus_write(finger_address(finger, 1), high);
  endtask

  // configure a trial finger and its reference and enable both
  task automatic arm_pair(input int finger, input logic [63:0] finger_word, input int reference,
                          input logic [63:0] reference_word);
    configure(finger, finger_word[31:0], finger_word[63:32]);
    configure(reference, reference_word[31:0], reference_word[63:32]);
    enabled[finger] = 1'b1;
    enabled[reference] = 1'b1;
    write_enables(finger, reference);
  endtask

  // queue the ENABLE write that clears the finger, its address edge picked for the landing wanted
  task automatic queue_clear(input int finger, input longint landing, input int number, output int id);
    real address_edge;
    address_edge = address_edge_for(landing);
    if (address_edge < $realtime + 2.0 * HCLK_NS) fail($sformatf("trial %0d: the setup writes ended too late", number));
    enabled[finger] = 1'b0;
    id = enqueue(1'b1, enable_address(finger), enable_word(finger), address_edge);
  endtask

  // Both fingers get the word, then the finger's ENABLE clear lands near the given cycle and its set 27 cycles
  // later, a few more than back to back at the bus speed.
  task automatic arm_and_toggle(input int finger, input int reference, input logic [63:0] word, input longint landing,
                                input int number, output int clear_id, output int set_id);
    arm_pair(finger, word, reference, word);
    queue_clear(finger, landing, number, clear_id);
    enabled[finger] = 1'b1;
    set_id = enqueue(1'b1, enable_address(finger), enable_word(finger),
                     address_edge_for(land_cycle(planned_at[clear_id]) + 27));
    await(clear_id);
    await(set_id);
  endtask

  // rewrite: disable, write a new configuration and enable again around the slot of a waiting finger
  sweep_t rewrite_sweep;

  task automatic rewrite_trial(input int finger, input int reference, input int aim, input int number);
    int offset, fresh, sf, lookback;
    logic [63:0] old_word, new_word;
    longint slot_at;
    int writes[4];
    bit busy, reference_busy;
    string trial;

    offset = next_offset(finger, 400);
    fresh = offset + 3;
    if (fresh + 2 >= FRAME_SEGMENTS) fail("the sweep does not fit one frame");
    sf = random_below(3);
    lookback = random_below(384);
    old_word = {config_high(offset, lookback, random_below(128)), config_low(24'(random_word()), sf)};
    new_word = {config_high(fresh, lookback, random_below(128)), config_low(24'(random_word()), sf)};
    arm_pair(finger, old_word, reference, new_word);

    // ENABLE clear, CFG_LO, CFG_HI and ENABLE set back to back, the first landing near b + aim
    slot_at = slot_begin(finger, offset);
    queue_clear(finger, slot_at + aim, number, writes[0]);
    writes[1] = enqueue(1'b1, finger_address(finger, 0), new_word[31:0]);
    writes[2] = enqueue(1'b1, finger_address(finger, 1), new_word[63:32]);
    enabled[finger] = 1'b1;
    writes[3] = enqueue(1'b1, enable_address(finger), enable_word(finger));
    foreach (writes[k]) await(writes[k]);

    trial = $sformatf("rewrite trial %0d (finger %0d, ENABLE clear at %s, b = cycle %0d, offset %0d to %0d)", number,
                      finger, aim_text(land_cycle(taken_at[writes[0]]) - slot_at), slot_at, offset, fresh);
    note_trial(rewrite_sweep, land_cycle(taken_at[writes[0]]) - slot_at, refused[writes[1]] ? "e" : "w");
    if (refused[writes[0]] || refused[writes[3]]) fail($sformatf("%s: an ENABLE write got ERROR", trial));
    if (refused[writes[1]] != refused[writes[2]])
      fail($sformatf("%s: CFG_LO got %s and CFG_HI %s", trial, refused[writes[1]] ? "ERROR" : "OKAY",
                     refused[writes[2]] ? "ERROR" : "OKAY"));

    // a refused pair means the finger had started at this frame start with the old word
    if (!refused[writes[1]]) begin
      for (int segment = offset + 1; segment <= fresh; segment++) begin
        if (segment < fresh) begin
          wait_cycle(slot_begin(finger, segment) + 60);
        end else begin
          if (cycle > slot_begin(finger, fresh) - 40) fail($sformatf("%s: the last BUSY poll came too late", trial));
          wait_cycle(slot_begin(finger, fresh) - 40);
        end
        finger_busy(finger, busy);
        if (busy) fail($sformatf("%s: BUSY reads 1 in segment %0d, before the new frame start", trial, segment));
      end

      wait_cycle(later(slot_begin(finger, fresh), slot_begin(reference, fresh)) + 60);
      finger_busy(finger, busy);
      finger_busy(reference, reference_busy);
      if (!busy || !reference_busy)
        fail($sformatf("%s: finger %0d %s and reference %0d %s after the new frame start", trial, finger,
                       busy ? "busy" : "not busy", reference, reference_busy ? "busy" : "not busy"));

      compare_segments(finger, reference, fresh, fresh + 1, trial);
    end

    disable_pair(finger, reference);
    wait_idle(finger, trial);
    wait_idle(reference, trial);
  endtask

  task automatic run_rewrite();
    int finger;
    int reference;
    finger = 8 * lanes + 2;
    reference = 8 * lanes + 1;
    $display("rewrite: finger %0d alone in lane %0d, reference %0d in lane %0d", finger, finger % lanes,
             reference, reference % lanes);
    start_stream();
    for (int aim = -52; aim <= 6; aim++) rewrite_trial(finger, reference, aim, aim + 52);

    report_sweep("rewrite", rewrite_sweep, "w written and checked, e refused as the finger had started with the old word");
    if (count_of(rewrite_sweep, "w") == 0) fail("no trial wrote the configuration");
  endtask

  // toggle: clear and set the ENABLE bit of a waiting finger around its lane's fetch and slot
  sweep_t toggle_sweep;

  // Two references take turns, so that a trial need not wait for the drain of the one before. The finger
  // itself drains only when it started.
  task automatic toggle_trial(input int finger, input int reference, input int aim, input int number);
    int offset;
    logic [63:0] word;
    longint slot_at;
    int writes[2];
    bit busy, reference_busy;
    string trial;

    trial = $sformatf("before toggle trial %0d", number);
    wait_idle(finger, trial);
    wait_idle(reference, trial);
    offset = next_offset(finger, 300);
    if (offset + 4 >= FRAME_SEGMENTS) fail("the sweep does not fit one frame");
    word = {config_high(offset, random_below(384), random_below(128)), config_low(24'(random_word()), random_below(3))};
    slot_at = slot_begin(finger, offset);
    arm_and_toggle(finger, reference, word, slot_at + aim, number, writes[0], writes[1]);

    trial = $sformatf("toggle trial %0d (finger %0d, ENABLE clear at %s and set at %s, b = cycle %0d, offset %0d)",
                      number, finger, aim_text(land_cycle(taken_at[writes[0]]) - slot_at),
                      aim_text(land_cycle(taken_at[writes[1]]) - slot_at), slot_at, offset);
    if (refused[writes[0]] || refused[writes[1]]) fail($sformatf("%s: an ENABLE write got ERROR", trial));

    wait_cycle(later(slot_at, slot_begin(reference, offset)) + 120);
    finger_busy(finger, busy);
    finger_busy(reference, reference_busy);
    if (!reference_busy) fail($sformatf("%s: reference finger %0d did not start", trial, reference));
    note_trial(toggle_sweep, land_cycle(taken_at[writes[0]]) - slot_at, busy ? "s" : ".");

    if (busy) compare_segments(finger, reference, offset, offset + 3, trial);

    disable_pair(finger, reference);
  endtask

  task automatic run_toggle();
    int finger;
    int references[2];
    finger = 5 * lanes - 1;
    references = '{5 * lanes - 2, 5 * lanes - 3};
    $display("toggle: finger %0d alone in lane %0d, references %0d and %0d in lanes %0d and %0d", finger, finger % lanes,
             references[0], references[1], references[0] % lanes, references[1] % lanes);
    start_stream();
    for (int aim = -96; aim <= 8; aim++) toggle_trial(finger, references[(aim + 96) % 2], aim, aim + 96);

    report_sweep("toggle", toggle_sweep, "s started at this frame start and matched the reference, . left for the next");
    if (count_of(toggle_sweep, "s") == 0) fail("no trial started the finger, so no state was compared");
  endtask

  // release: clear and set the ENABLE bit of a waiting finger across the start of its slot, and hold the finger's
  // accumulator writes, its segment sums from the first segment on, to those of a reference with the same
  // configuration word
  localparam int RELEASE_SEGMENTS = 2;

  // Filled by the accumulator watcher, which sees the memories' pins in the RTL and in flattened models alike:
  // each write of the DPCCH (0) and DPDCH (1) memory, keyed by memory and finger, as {word, data}.
  logic [64:0] acc_writes[int][$];
  bit recording = 1'b0;

  function automatic void note_write(input int memory, input logic [7:0] address, input logic [63:0] data);
    if (recording) acc_writes[128 * memory + int'(address[7:1])].push_back({address[0], data});
  endfunction

  function automatic int writes_of(input int memory, input int finger);
    return acc_writes.exists(128 * memory + finger) ? acc_writes[128 * memory + finger].size() : 0;
  endfunction

  sweep_t release_sweep;
  bit release_landed[longint];

  task automatic release_trial(input int finger, input int reference, input int aim, input int number);
    int offset;
    logic [63:0] word;
    longint slot_at;
    longint landing;
    int writes[2];
    bit ran;
    logic [64:0] own;
    logic [64:0] expected;
    string trial;

    trial = $sformatf("before release trial %0d", number);
    wait_idle(finger, trial);
    wait_idle(reference, trial);

    // the first offset at which the clear can land exactly at b + aim
    offset = next_offset(finger, 300);
    while (offset < FRAME_SEGMENTS &&
           land_cycle(address_edge_for(slot_begin(finger, offset) + aim)) != slot_begin(finger, offset) + aim)
      offset++;
    if (offset + RELEASE_SEGMENTS >= FRAME_SEGMENTS) fail("the sweep does not fit one frame");
    word = {config_high(offset, random_below(384), random_below(128)), config_low(24'(random_word()), random_below(3))};
    acc_writes.delete();
    recording = 1'b1;
    slot_at = slot_begin(finger, offset);
    arm_and_toggle(finger, reference, word, slot_at + aim, number, writes[0], writes[1]);

    landing = land_cycle(taken_at[writes[0]]) - slot_at;
    trial = $sformatf("release trial %0d (finger %0d, ENABLE clear at %s and set at %s, b = cycle %0d, offset %0d)",
                      number, finger, aim_text(landing), aim_text(land_cycle(taken_at[writes[1]]) - slot_at), slot_at,
                      offset);
    if (refused[writes[0]] || refused[writes[1]]) fail($sformatf("%s: an ENABLE write got ERROR", trial));

    wait_cycle(later(slot_begin(finger, offset + RELEASE_SEGMENTS - 1),
                     slot_begin(reference, offset + RELEASE_SEGMENTS - 1)) + 120);
    recording = 1'b0;

    // The reference writes two words of each memory in every segment, and the finger either writes what the
    // reference writes, in the same order, or nothing.
    for (int memory = 0; memory < 2; memory++)
      if (writes_of(memory, reference) < 2 * RELEASE_SEGMENTS)
        fail($sformatf("%s: reference finger %0d wrote %0d words of the %s accumulator, fewer than %0d", trial, reference,
                       writes_of(memory, reference), memory ? "DPDCH" : "DPCCH", 2 * RELEASE_SEGMENTS));
    ran = writes_of(0, finger) != 0 || writes_of(1, finger) != 0;
    for (int memory = 0; ran && memory < 2; memory++) begin
      if (writes_of(memory, finger) != writes_of(memory, reference))
        fail($sformatf("%s: finger %0d wrote %0d words of the %s accumulator, reference finger %0d %0d", trial, finger,
                       writes_of(memory, finger), memory ? "DPDCH" : "DPCCH", reference, writes_of(memory, reference)));
      for (int k = 0; k < writes_of(memory, finger); k++) begin
        own = acc_writes[128 * memory + finger][k];
        expected = acc_writes[128 * memory + reference][k];
        if (own !== expected)
          fail($sformatf("%s: write %0d of finger %0d to the %s accumulator is word %0d %016h, reference finger %0d's word %0d %016h",
                         trial, k, finger, memory ? "DPDCH" : "DPCCH", own[64], own[63:0], reference, expected[64],
                         expected[63:0]));
      end
    end

    note_trial(release_sweep, landing, ran ? "s" : ".");
    release_landed[landing] = 1'b1;
    disable_pair(finger, reference);
  endtask

  task automatic run_release();
    int finger;
    int reference;
    finger = 5 * lanes + 1;
    reference = 5 * lanes;
    $display("release: finger %0d alone in lane %0d, reference %0d in lane %0d", finger, finger % lanes, reference,
             reference % lanes);
    start_stream();
    for (int aim = -12; aim <= 12; aim++) release_trial(finger, reference, aim, aim + 12);

    report_sweep("release", release_sweep, "s started at this frame start with the reference's writes, . left for the next");
    if (count_of(release_sweep, "s") == 0) fail("no trial started the finger, so no sums were compared");
    for (longint landing = -8; landing <= 8; landing++)
      if (!release_landed.exists(landing)) fail($sformatf("no clear landed at %s", aim_text(landing)));
  endtask

  // offmark: frame marks off the boundary with three users running
  int symbols_after[int][$];
  bit collecting = 1'b0;

  always @(posedge clk_core) begin
    if (collecting && sym_valid === 1'b1 && sym_ready === 1'b1) symbols_after[int'(sym_user)].push_back(int'(sym_symbol));
  end

  task automatic run_offmark();
    int first[3], sf[3], offset[3], user[3], least[3];
    int plan[13][2];
    int mark, last_mark, run_on, symbols, start;
    logic [23:0] code;
    logic [31:0] status;

    // four fingers a user, each set by the lane count
    first = '{0, lanes + 1, 3 * lanes + 1};
    sf = '{2, 0, 2};
    offset = '{6, 9, 6};
    user = '{21, 22, 23};
    run_on = 36;

    for (int u = 0; u < 3; u++) begin
      code = 24'(random_word());
      for (int n = first[u]; n < first[u] + 4; n++) begin
        bus_write(finger_address(n, 0), config_low(code, sf[u]));
        bus_write(finger_address(n, 1), config_high(offset[u], random_below(384), user[u]));
        enabled[n] = 1'b1;
      end
    end
    enable_all();
    $display("offmark: users %0d, %0d and %0d on fingers %0d to %0d, %0d to %0d and %0d to %0d", user[0], user[1], user[2],
             first[0], first[0] + 3, first[1], first[1] + 3, first[2], first[2] + 3);

    // marks as pairs of the segment in process and the samples into the next one, counted from the mark before:
    // the fourth sample while segment 21 closes data symbols at SF 256, then marks 0, 1, 2 and more samples into
    // successive segments, and after the users' recovery a sixth sample while segment 20 closes them at SF 64
    plan = '{'{21, 3}, '{11, 0}, '{0, 1}, '{0, 2}, '{0, 3}, '{0, 5}, '{0, 8}, '{0, 13}, '{0, 21}, '{0, 34}, '{0, 55},
             '{0, 63}, '{20, 5}};
    mark = 0;
    foreach (plan[k]) begin
      mark += SEGMENT_SAMPLES * (plan[k][0] + 1) + plan[k][1];
      mark_plan.push_back(mark);
    end
    last_mark = mark;
    start_stream();

    wait (samples_sent > last_mark);
    foreach (symbols_after[u]) symbols_after[u].delete();
    collecting = 1'b1;
    wait (samples_sent > last_mark + run_on * SEGMENT_SAMPLES);
    collecting = 1'b0;

    bus_read(12'h008, status);
    if (!status[2]) fail($sformatf("STATUS reads %08h after the marks, frame_slip clear", status));

    // After its next frame start each user counts its symbols from 0 again, one by one. A symbol is due when
    // its segment's seg_start comes 1,700 cycles or more before the run-on ends.
    for (int u = 0; u < 3; u++) begin
      least[u] = 0;
      for (int k = offset[u] + (2 << sf[u]) - 1; k <= run_on - 3; k += 2 << sf[u]) least[u]++;
    end
    for (int u = 0; u < 3; u++) begin
      symbols = symbols_after.exists(user[u]) ? symbols_after[user[u]].size() : 0;
      start = -1;
      for (int k = 0; k < symbols; k++) if (symbols_after[user[u]][k] == 0) start = k;
      if (start < 0) fail($sformatf("user %0d gave no symbol 0 after the last mark (%0d symbols)", user[u], symbols));
      for (int k = start; k < symbols; k++)
        if (symbols_after[user[u]][k] != k - start)
          fail($sformatf("user %0d gave symbol %0d where %0d was due after its frame start", user[u],
                         symbols_after[user[u]][k], k - start));
      if (symbols - start < least[u])
        fail($sformatf("user %0d gave %0d symbols after its frame start, fewer than %0d", user[u], symbols - start, least[u]));
      $display("offmark: user %0d gave symbols 0 to %0d after its frame start", user[u], symbols - start - 1);
    end
  endtask

  // reset_write: core resets across a slot round while every lane writes its state words back
  logic [31:0] shadow_low[128];
  logic [31:0] shadow_high[128];

  task automatic check_config(input int finger, input string when);
    logic [31:0] low;
    logic [31:0] high;
    bus_read(finger_address(finger, 0), low);
    bus_read(finger_address(finger, 1), high);
    if (low !== shadow_low[finger] || high !== shadow_high[finger])
      fail($sformatf("%s: finger %0d reads CFG_LO %08h CFG_HI %08h, written as %08h %08h", when, finger, low, high,
                     shadow_low[finger], shadow_high[finger]));
  endtask

  task automatic run_reset_write();
    real before_edge[8];
    logic [23:0] code;
    int sf;
    int segment;
    int round;
    longint edge_index;
    real assert_at;
    int exposed;
    logic [31:0] word;
    int lane_hits;
    int phase;
    bit hit;
    string when;

    before_edge = '{0.002, 0.03, 0.25, 0.6, 0.95, 1.8, 3.1, 0.4 * period_ns};

    // every finger runs, four to a user, from segment 0 of each restart
    for (int n = 0; n < finger_count; n++) begin
      if (n % 4 == 0) begin
        code = 24'(random_word());
        sf = (n / 4) % 3;
      end
      shadow_low[n] = config_low(code, sf);
      shadow_high[n] = config_high(0, random_below(384), n / 4);
      bus_write(finger_address(n, 0), shadow_low[n]);
      bus_write(finger_address(n, 1), shadow_high[n]);
      enabled[n] = 1'b1;
    end
    enable_all();
    start_stream();

    lane_hits = 0;
    for (int trial = 0; trial < 80; trial++) begin
      // the second half resets in segment 2, when the combiner reads the table too
      segment = trial < 40 ? 0 : 2;
      round = trial < 40 ? 3 : 12;
      edge_index = slot_begin(0, segment) + 40 * round + trial % 40;
      assert_at = core_edge(edge_index) - before_edge[(trial + 3 * (trial / 40)) % 8];

      // leave a configuration word on the bus side of the table
      exposed = (trial * 37 + 5) % finger_count;
      if (cycle + 60 > edge_index) fail($sformatf("reset trial %0d: the bench came too late for its reset", trial));
      bus_read(finger_address(exposed, 0), word);
      if (cycle + 4 > edge_index) fail($sformatf("reset trial %0d: the bench came too late for its reset", trial));

      hit = 1'b0;
      for (int lane = 0; lane < lanes; lane++) begin
        phase = int'((edge_index - 1 - slot_begin(lane, segment)) % 40);
        if (phase >= 1 && phase <= 3) hit = 1'b1;
      end
      if (hit) lane_hits++;

      wait_until(assert_at);
      rst_core_n = 1'b0;
      streaming = 1'b0;
      #(RESET_NS);
      rst_core_n = 1'b1;
      repeat (10) @(posedge hclk);

      when = $sformatf("after reset trial %0d (asserted %0.3f ns before clk_core edge %0d, cycle %0d of a slot round%s)",
                       trial, core_edge(edge_index) - assert_at, edge_index, trial % 40, hit ? ", lane access" : "");
      enable_all();
      check_config(exposed, when);
      for (int k = 1; k <= 3; k++) check_config((exposed + 11 * k) % finger_count, when);
      start_stream();
    end

    streaming = 1'b0;
    for (int n = 0; n < finger_count; n++) check_config(n, "after the last reset");
    $display("reset_write: 80 resets, %0d inside a lane's table access, %0d enable drops between clock edges, %0d pin moves on clock edges checked",
             lane_hits, enable_drops, pin_moves_on_edges);
    if (pin_watchers == 0) fail("no watcher was bound onto the finger table macro");
  endtask

  // markconv: a frame mark off the boundary while one user's fingers converge
  localparam int CONVERGE_OFFSET = 10;
  localparam int MARK_USER = 30;
  int frame_base = 0;

  // The host reads STATUS this many cycles after the mark, once the lanes have served again the slots that the
  // mark took back. Their sums replace the y that the fingers converge on.
  localparam int HOST_DELAY = 320;

  // core edge after which sample k of segment j of the frame that starts at frame_base is driven
  function automatic longint frame_cycle(input int segment, input int sample);
    return sample_cycle(frame_base + SEGMENT_SAMPLES * segment + sample);
  endfunction

  task automatic read_words(input logic [11:0] base, output logic [127:0] bits);
    logic [31:0] word;
    bits = '0;
    for (int k = 0; k * 32 < finger_count; k++) begin
      bus_read(base + 12'(4 * k), word);
      bits[32 * k +: 32] = word;
    end
  endtask

  // one finger in the given slot of every lane, all of one user, enabled before the user's frame start
  task automatic start_user(input int slot, input string trial);
    logic [23:0] code;
    int sf;
    code = 24'(random_word());
    sf = random_below(3);
    for (int lane = 0; lane < lanes; lane++) begin
      configure(slot * lanes + lane, config_low(code, sf), config_high(CONVERGE_OFFSET, random_below(384), MARK_USER));
      enabled[slot * lanes + lane] = 1'b1;
    end
    enable_all();
    if (cycle > frame_cycle(CONVERGE_OFFSET, 63) - 100) fail($sformatf("%s: the fingers were enabled too late", trial));
  endtask

  // the host's recovery: clear STATUS, disable the fingers and wait for BUSY to fall. A finger stops at its next
  // slot and drains to the second segment start after it, so BUSY falls within three segment periods and NF + 3
  // cycles of the disabling write.
  task automatic recover(input int slot, input string trial);
    logic [127:0] busy_bits;
    logic [31:0] status;
    longint landed;
    longint bound;
    bus_read(12'h008, status);
    if (!status[2]) fail($sformatf("%s: STATUS reads %08h after the mark, frame_slip clear", trial, status));
    bus_write(12'h008, 32'd0);
    for (int lane = 0; lane < lanes; lane++) enabled[slot * lanes + lane] = 1'b0;
    enable_all();
    landed = cycle;
    bound = landed + 3 * SEGMENT_CYCLES + finger_count + 3;
    forever begin
      longint asked;
      asked = cycle;
      read_words(12'h030, busy_bits);
      if (busy_bits == '0) break;
      if (asked > bound)
        fail($sformatf("%s: BUSY reads %0h %0d cycles after the disabling write", trial, busy_bits, asked - landed));
      wait_cycle(cycle + 100);
    end
    $display("%s: BUSY read 0 %0d cycles after the mark", trial, cycle - frame_cycle(0, 0));
    bus_read(12'h008, status);
    if (status[2:0] != 3'b001) fail($sformatf("%s: STATUS reads %08h after the recovery", trial, status));
  endtask

  task automatic markconv_trial(input int slot, input int delay, input int number);
    int mark;
    string trial;
    trial = $sformatf("markconv trial %0d (slot %0d, mark %0d samples after segment %0d)", number, slot, delay,
                      CONVERGE_OFFSET + 7);
    start_user(slot, trial);

    // the mark comes while the fingers converge on the user's first pilot symbol
    mark = frame_base + SEGMENT_SAMPLES * (CONVERGE_OFFSET + 8) + delay - 1;
    mark_plan.push_back(mark);
    wait (samples_sent > mark);
    frame_base = mark;
    wait_cycle(frame_cycle(0, 0) + HOST_DELAY);
    recover(slot, trial);
  endtask

  // The probes of markconv live in a module of their own, compiled only for the probe runs, because they reach
  // into the RTL's hierarchy, which flattened models do not keep. The bench names the probe and starts it.
  event probe_start;
  string probe_name = "";
  bit probe_ready = 1'b0;

  task automatic run_markconv();
    logic [127:0] valid_bits;
    logic [127:0] wanted;
    string probe;
    int number;
    $display("markconv: user %0d on one slot of each of %0d lanes, offset %0d", MARK_USER, lanes, CONVERGE_OFFSET);
    frame_base = 0;
    start_stream();
    number = 0;
    for (int slot = 1; slot <= 6; slot++)
      for (int delay = 26; delay <= 30; delay += 2) begin
        markconv_trial(slot, delay, number);
        number++;
      end

    // no mark: every finger converges, at the latest on the user's second pilot symbol
    start_user(3, "markconv without a mark");
    if ($value$plusargs("probe=%s", probe)) begin
      if (!probe_ready) fail($sformatf("probe '%s' asked for, but the probe module is not in the build", probe));
      probe_name = probe;
      -> probe_start;
    end
    wait_cycle(frame_cycle(CONVERGE_OFFSET + 8 * 2 + 2, 0));
    read_words(12'h040, valid_bits);
    wanted = '0;
    for (int lane = 0; lane < lanes; lane++) wanted[3 * lanes + lane] = 1'b1;
    if (valid_bits != wanted) fail($sformatf("markconv without a mark: VALID reads %0h, %0h wanted", valid_bits, wanted));
    $display("markconv: %0d marks, then every finger converged without one", number);
  endtask

  // main
  initial begin
    real limit_ns;
    logic [31:0] identity;

    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.68;
    $display("run %s: clk_core %0.3f ns, hclk %0.1f ns", test_name, period_ns, HCLK_NS);

    clk_core = 1'b0;
    hclk = 1'b0;
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    ant_valid = 1'b0;
    ant_frame = 1'b0;
    ant_sample = '0;
    sym_ready = 1'b1;
    hsel = 1'b0;
    hwrite = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hsize = 3'd2;
    hwdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    case (test_name)
      "rewrite": limit_ns = 9.0e6;
      "toggle": limit_ns = 7.0e6;
      "release": limit_ns = 3.0e6;
      "offmark": limit_ns = 1.5e6;
      "reset_write": limit_ns = 3.0e6;
      "markconv": limit_ns = 5.0e6;
      default: limit_ns = 1.0e5;
    endcase

    fork
      forever begin
        #(core_edge(cycle + 1) - $realtime);
        cycle++;
        clk_core = 1'b1;
        #(core_edge(cycle) + 0.5 * period_ns - $realtime);
        clk_core = 1'b0;
      end
      begin
        #(HCLK_PHASE);
        hclk = 1'b1;
        forever #(HCLK_NS / 2.0) hclk = !hclk;
      end
      bus_master();
      begin
        #(limit_ns);
        fail($sformatf("watchdog: the run did not end within %0.1f us", limit_ns / 1000.0));
      end
    join_none

    // power-on reset
    #(RESET_NS + 83.3);
    rst_core_n = 1'b1;
    #(17.9);
    hresetn = 1'b1;
    repeat (10) @(posedge hclk);

    bus_read(12'h000, identity);
    if (identity[31:12] != 20'hBA0B0 || identity[3:0] < 4'd3 || identity[3:0] > 4'd5)
      fail($sformatf("ID reads %08h", identity));
    lanes = int'(identity[3:0]);
    finger_count = 24 * lanes;

    case (test_name)
      "rewrite": run_rewrite();
      "toggle": run_toggle();
      "release": run_release();
      "offmark": run_offmark();
      "reset_write": run_reset_write();
      "markconv": run_markconv();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    $display("BENCH PASS");
    $finish;
  end

endmodule
