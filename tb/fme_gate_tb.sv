`timescale 1ns / 1ps

// GATE LIST
package fme_gate_list;

  string path [$];
  bit open [$];                            // enable seen before the coming core edge

  function automatic int add(string name);
    path.push_back(name);
    open.push_back(1'b0);
    return path.size() - 1;
  endfunction

endpackage

module fme_gate_probe (
  input logic clock,
  input logic enable
);

  int index;

  initial index = fme_gate_list::add($sformatf("%m"));

  // An unknown enable counts as open.
  always @(negedge clock)
    fme_gate_list::open[index] = (enable !== 1'b0);

endmodule

// The probe is bound to the kit cell rather than to fme_clock_gate, because
// the mutant runs flatten the design and keep only the cells and their names.
bind sg13g2_slgcp_1 fme_gate_probe u_gate_probe (.clock(CLK), .enable(GATE));

// BUFFER MACRO LIST
package fme_buffer_list;

  string path [$];
  logic enable [$];                        // A_MEN seen before the coming core edge
  logic write [$];                         // A_WEN at the same time

  function automatic int add(string name);
    path.push_back(name);
    enable.push_back(1'b0);
    write.push_back(1'b0);
    return path.size() - 1;
  endfunction

endpackage

module fme_buffer_probe (
  input logic clock,
  input logic enable,
  input logic write
);

  int index;

  initial index = fme_buffer_list::add($sformatf("%m"));

  always @(negedge clock) begin
    fme_buffer_list::enable[index] = enable;
    fme_buffer_list::write[index] = write;
  end

endmodule

bind RM_IHPSG13_1P_64x64_c2_bm_bist fme_buffer_probe u_buffer_probe (.clock(A_CLK), .enable(A_MEN), .write(A_WEN));

module fme_gate_tb;

  fme_tb bench ();

  // LIMITS
  localparam int STRIP_BEATS = 111;
  localparam int MB_BEATS = 32;
  localparam int STRIP_ROWS = 37;
  localparam int FIRST_OUTPUT_ROW = 5;     // input rows before the first window row
  localparam int WINDOW_COLUMNS = 48;
  localparam int MAX_LANES = 8;
  localparam int RESET_EDGES = 3;          // core reset synchronizer and the gate latch
  localparam int READ_TO_REGISTER = 2;     // read issue to the read register, F0 and macro
  localparam int READ_TO_LANE = 4;         // read issue to the lane source register, F0 to F3
  localparam int SAMPLE_DELAY = 2;         // b1 history behind the pixel history
  localparam int CONFIG_TAIL = 4;          // request synchronizer after a dropped APB write
  localparam int WRITE_TO_MACRO = 1;       // mb beat handshake to the buffer macro's write edge
  localparam int READ_TO_MACRO = 2;        // read issue to the buffer macro's read edge, two ahead of F3

  // REGISTER MAP
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_WIDTH = 12'h010;
  localparam logic [11:0] ADDR_LAMBDA = 12'h100;

  typedef enum int {LANE, INTERP, READ, CONFIG, WORD, BUFFER, PIXEL, SAMPLE, UNKNOWN} kind_t;

  // SCHEDULE
  // Taken from the lane count as in the specification's schedule table.
  int lanes = 0;
  int group_reads = 0;                     // G
  int half_rounds = 0;
  int quarter_rounds = 0;
  int half_span = 0;                       // sh
  int last_read = 0;                       // E
  int result_edge = 0;                     // D
  int row_drain = 0;                       // last strip beat to the last store write of its rows

  function automatic int read_offset(int k);
    return (group_reads + 1) * (k / group_reads) + k % group_reads;
  endfunction

  task automatic set_schedule();
    half_rounds = (9 + lanes - 1) / lanes;
    quarter_rounds = (8 + lanes - 1) / lanes;
    group_reads = 34 * (half_rounds + quarter_rounds) / 32;
    half_span = read_offset(34 * half_rounds - 1);
    last_read = 2 + half_span + 16 + read_offset(34 * quarter_rounds - 1);
    result_edge = last_read + 16;

    // Port register, three phases and three stages to the buffer, then each of
    // the two buffered rows may wait behind a whole read group for its write.
    row_drain = 1 + 3 + 3 + 2 * (group_reads + 1) + 1;
    $display("gate bench: %0d lanes, G %0d, sh %0d, E %0d, D %0d, row drain %0d edges", lanes, group_reads,
             half_span, last_read, result_edge, row_drain);
  endtask

  // GATES
  int gate_count = 0;
  string gate_name [$];
  kind_t gate_kind [$];
  int gate_unit [$];                       // lane, column group, entry or filter unit
  int gate_plane [$];
  longint open_total [$];
  longint open_segment [$];                // since the last core reset
  longint open_spare [$];                  // lane open in a round without a candidate
  int word_gates = 0;
  int buffer_gates = 0;
  int filter_gates = 0;

  // Drops the escapes of flattened names and the wrapper's cell.
  function automatic string short_name(string probe);
    string text;
    string name;
    int start;

    text = "";
    for (int i = 0; i < probe.len(); i++)
      if (probe[i] != "\\" && probe[i] != " ")
        text = {text, probe.substr(i, i)};
    start = -1;
    for (int i = 0; i + 4 <= text.len(); i++)
      if (text.substr(i, i + 3) == "dut.") begin
        start = i + 4;
        break;
      end
    name = (start < 0) ? text : text.substr(start, text.len() - 1);
    if (name.len() > 20 && name.substr(name.len() - 20, name.len() - 1) == ".u_cell.u_gate_probe")
      return name.substr(0, name.len() - 21);
    if (name.len() > 13 && name.substr(name.len() - 13, name.len() - 1) == ".u_gate_probe")
      return name.substr(0, name.len() - 14);
    if (name.len() > 15 && name.substr(name.len() - 15, name.len() - 1) == ".u_buffer_probe")
      return name.substr(0, name.len() - 16);
    return name;
  endfunction

  task automatic classify(string name, output kind_t kind, output int unit, output int plane);
    kind = UNKNOWN;
    unit = 0;
    plane = 0;
    if (name == "u_interp.u_clock_gate")
      kind = INTERP;
    if (name == "u_window.u_read_gate")
      kind = READ;
    if (name == "u_cfg.u_clock_gate")
      kind = CONFIG;
    for (int l = 0; l < MAX_LANES; l++)
      if (name == $sformatf("g_lane[%0d].u_lane.u_clock_gate", l)) begin
        kind = LANE;
        unit = l;
      end
    for (int g = 0; g < 3; g++)
      if (name == $sformatf("u_window.g_word[%0d].u_word_gate", g)) begin
        kind = WORD;
        unit = g;
      end
    for (int e = 0; e < 2; e++)
      for (int p = 0; p < 4; p++)
        if (name == $sformatf("u_interp.g_entry[%0d].g_plane[%0d].u_buffer_gate", e, p)) begin
          kind = BUFFER;
          unit = e;
          plane = p;
        end
    for (int u = 0; u < 6; u++) begin
      if (name == $sformatf("u_interp.g_unit[%0d].u_pixel_gate", u)) begin
        kind = PIXEL;
        unit = u;
      end
      if (name == $sformatf("u_interp.g_unit[%0d].u_sample_gate", u)) begin
        kind = SAMPLE;
        unit = u;
      end
    end
  endtask

  function automatic int count_kind(kind_t kind);
    int count;

    count = 0;
    for (int i = 0; i < gate_count; i++)
      if (gate_kind[i] == kind)
        count++;
    return count;
  endfunction

  task automatic find_gates();
    kind_t kind;
    int unit;
    int plane;

    gate_count = fme_gate_list::path.size();
    for (int i = 0; i < gate_count; i++) begin
      gate_name.push_back(short_name(fme_gate_list::path[i]));
      classify(gate_name[i], kind, unit, plane);
      gate_kind.push_back(kind);
      gate_unit.push_back(unit);
      gate_plane.push_back(plane);
      open_total.push_back(0);
      open_segment.push_back(0);
      open_spare.push_back(0);
      if (kind == UNKNOWN)
        bench.fail($sformatf("clock gate %s has no idle rule in the gate bench", gate_name[i]));
    end

    lanes = count_kind(LANE);
    word_gates = count_kind(WORD);
    buffer_gates = count_kind(BUFFER);
    filter_gates = count_kind(PIXEL) + count_kind(SAMPLE);
    if (lanes == 0 || count_kind(INTERP) != 1 || count_kind(READ) != 1 || count_kind(CONFIG) != 1)
      bench.fail($sformatf("gate bench found %0d lane, %0d interpolator, %0d read and %0d configuration gates",
                           lanes, count_kind(INTERP), count_kind(READ), count_kind(CONFIG)));
    if (lanes == 0)
      lanes = 3;
    if (word_gates != 0 && word_gates != 3)
      bench.fail($sformatf("%0d of the 3 read word gates found", word_gates));
    if (buffer_gates != 0 && buffer_gates != 8)
      bench.fail($sformatf("%0d of the 8 output buffer gates found", buffer_gates));
    if (filter_gates != 0 && filter_gates != 12)
      bench.fail($sformatf("%0d of the 12 filter history gates found", filter_gates));
    if (word_gates == 0)
      $display("gate bench: no read word gates in the design, not checked");
    if (buffer_gates == 0)
      $display("gate bench: no output buffer gates in the design, not checked");
    if (filter_gates == 0)
      $display("gate bench: no filter history gates in the design, not checked");
    $display("gate bench: %0d clock gates", gate_count);
    set_schedule();
  endtask

  // BUFFER MACROS
  // Macroblock n goes to buffer n mod 2, and command k reads the buffer of macroblock k.
  // Like an idle window macro, a buffer macro stays disabled outside its beat writes and lane reads.
  bit buffers_listed = 1'b0;
  int buffer_count = 0;
  string buffer_name [$];
  int buffer_index [$];
  longint buffer_open [$];
  longint buffer_writes [$];
  longint buffer_reads [$];
  logic [1:0] buffer_write [longint];      // buffers a macroblock beat writes, by macro edge
  logic [1:0] buffer_read [longint];       // buffers a lane read needs, by macro edge
  longint mb_beats = 0;                    // since the last core reset

  task automatic find_buffers();
    string name;
    int index;

    buffers_listed = 1'b1;
    buffer_count = fme_buffer_list::path.size();
    for (int i = 0; i < buffer_count; i++) begin
      name = short_name(fme_buffer_list::path[i]);
      index = -1;
      for (int b = 0; b < 2; b++)
        if (name == $sformatf("u_mb_buf.g_buf[%0d].u_sram.u_macro", b))
          index = b;
      if (index < 0)
        bench.fail($sformatf("macro %s has no buffer rule in the gate bench", name));
      buffer_name.push_back(name);
      buffer_index.push_back(index);
      buffer_open.push_back(0);
      buffer_writes.push_back(0);
      buffer_reads.push_back(0);
    end
    if (buffer_count != 2)
      bench.fail($sformatf("gate bench found %0d of the 2 macroblock buffer macros", buffer_count));
  endtask

  // These gates are also open while the core reset is asserted.
  function automatic bit open_in_reset(kind_t kind);
    return kind == LANE || kind == INTERP || kind == CONFIG;
  endfunction

  // Units 4 and 5 take part in two of the three phases, since a row has 16 columns for six units.
  function automatic int unit_phases(int unit);
    return (unit < 4) ? 3 : 2;
  endfunction

  // Plane I is written at stage 0, V at 1, H at 2 and D at 3.
  function automatic int plane_stage(int plane);
    return (plane == 1) ? 2 : (plane == 2) ? 1 : plane;
  endfunction

  // APB WRITES
  typedef struct {
    longint start;
    longint finish;                        // -1 while the transfer runs
    bit done;                              // ended with pready and no pslverr
    int opens;
    bit judged;
  } write_t;

  longint edge_count = 0;
  write_t writes [$];
  bit transfer_write = 1'b0;               // current APB transfer is a core-side write
  longint config_writes = 0;

  function automatic bit core_register(logic [11:0] address);
    if (address[1:0] != 2'b00)
      return 1'b0;
    return address == ADDR_CTRL || (address >= ADDR_WIDTH && address <= ADDR_WIDTH + 12'd12) ||
           (address >= ADDR_LAMBDA && address <= ADDR_LAMBDA + 12'(4 * 51));
  endfunction

  task automatic end_write();
    if (transfer_write && writes.size() > 0 && writes[writes.size() - 1].finish < 0)
      writes[writes.size() - 1].finish = edge_count;
    transfer_write = 1'b0;
  endtask

  // A setup phase can be shorter than an apb_clk cycle, so transfers are
  // taken at the rising edge, where the slave sees them.
  always @(bench.apb_cb) begin
    if (!bench.apb_cb.apb_presetn || !bench.apb_psel) begin
      end_write();
    end
    else if (!bench.apb_penable) begin
      end_write();
      if (bench.apb_pwrite && core_register(bench.apb_paddr)) begin
        writes.push_back('{start: edge_count, finish: -1, done: 1'b0, opens: 0, judged: 1'b0});
        transfer_write = 1'b1;
      end
    end
    else if (bench.apb_cb.apb_pready) begin
      if (transfer_write)
        writes[writes.size() - 1].done = !bench.apb_cb.apb_pslverr;
      end_write();
    end
  end

  task automatic judge_writes(bit final_check);
    for (int w = 0; w < writes.size(); w++) begin
      if (writes[w].judged || writes[w].finish < 0 || (!final_check && edge_count <= writes[w].finish + CONFIG_TAIL))
        continue;
      writes[w].judged = 1'b1;
      config_writes++;
      if (writes[w].opens > 1 || (writes[w].done && writes[w].opens != 1))
        bench.fail($sformatf("configuration gate opened %0d times for one core-side register write%s",
                             writes[w].opens, writes[w].done ? "" : " that ended with pslverr or no pready"));
    end
    while (writes.size() > 1 && writes[0].judged)
      void'(writes.pop_front());
  endtask

  // The latest core-side write that had begun, if the edge lies before its tail ends.
  function automatic int write_at(longint at);
    for (int w = writes.size() - 1; w >= 0; w--)
      if (writes[w].start < at)
        return (writes[w].finish < 0 || at <= writes[w].finish + CONFIG_TAIL) ? w : -1;
    return -1;
  endfunction

  // READ PROGRAM
  // Every read edge knows the column groups it must read and those it may read.
  logic [2:0] group_need [longint];
  logic [2:0] group_may [longint];
  logic [MAX_LANES-1:0] spare_lanes [longint];  // lanes with no candidate in the round at the lane stage
  int position [4];                        // next macroblock column of each channel
  int command_index = 0;

  function automatic int wrap(int column);
    return ((column % WINDOW_COLUMNS) + WINDOW_COLUMNS) % WINDOW_COLUMNS;
  endfunction

  function automatic logic [2:0] column_groups(int column);
    int first;

    first = column / 8;
    return (3'b001 << (first % 3)) | (3'b001 << ((first + 1) % 6 % 3));
  endfunction

  function automatic int signed_field(logic [8:0] bits);
    return bits[8] ? int'(bits) - 512 : int'(bits);
  endfunction

  task automatic plan_phase(longint first_read, int rounds, int candidates, int left_column,
                            int shift_low, int shift_high, int buffer);
    longint at;
    longint macro_at;
    int column;
    logic [2:0] low;
    logic [2:0] high;
    logic [MAX_LANES-1:0] spare;

    for (int k = 0; k < 34 * rounds; k++) begin
      at = first_read + read_offset(k) + READ_TO_REGISTER;
      column = left_column + ((k % 34 >= 17) ? 8 : 0);
      low = column_groups(wrap(column + shift_low));
      high = column_groups(wrap(column + shift_high));
      group_need[at] = low & high;
      group_may[at] = low | high;
      spare = '0;
      for (int l = 0; l < lanes; l++)
        if ((k / 34) * lanes + l >= candidates)
          spare[l] = 1'b1;
      spare_lanes[at + READ_TO_LANE - READ_TO_REGISTER] = spare;

      // Read row 0 of a half only primes the previous row and needs no current pixels.
      if (k % 17 != 0) begin
        macro_at = first_read + read_offset(k) + READ_TO_MACRO;
        buffer_read[macro_at] = (buffer_read.exists(macro_at) ? buffer_read[macro_at] : 2'b00) | (2'b01 << buffer);
      end
    end
  endtask

  // The macroblock of command m starts at window column 16 ((m + 1) mod 3)
  // and the read base lies at vx - 1. The quarter base moves right when the
  // half winner has hx = 1, which the case's expected 16x16 vector tells
  // except when it lies one quarter pel right of 4 vx.
  task automatic plan_reads(longint handshake, logic [47:0] command);
    int channel;
    int vx;
    int left_column;
    int shift_low;
    int shift_high;
    int step;
    int buffer;

    channel = int'(command[1:0]);
    vx = signed_field({command[9], command[9:2]});
    vx = (vx > 15) ? 15 : (vx < -15) ? -15 : vx;
    left_column = 16 * ((position[channel] + 1) % 3) + vx - 1;
    position[channel] = (position[channel] + 1) % bench.row_width(channel);

    shift_low = 0;
    shift_high = 1;
    if (command_index < bench.result_count) begin
      step = signed_field(bench.expected[command_index][10:2]) - 4 * vx;
      if (step >= 2)
        shift_low = 1;
      else if (step <= 0)
        shift_high = 0;
    end
    buffer = command_index % 2;
    command_index++;

    plan_phase(handshake + 2, half_rounds, 9, left_column, 0, 0, buffer);
    plan_phase(handshake + 2 + half_span + 16, quarter_rounds, 8, left_column, shift_low, shift_high, buffer);
  endtask

  // ENGINE STATE
  bit started = 1'b0;                      // first core reset seen
  int reset_hold = 0;
  bit reset_pulse = 1'b0;
  longint commands [$];                    // handshake edges of the commands in flight
  longint row_edges [$];                   // edges that took the last beat of an input row
  longint strip_until = -1;                // last edge on which the interpolator may work
  longint last_beat = -1;
  longint beats = 0;                       // since the last core reset
  int drain_seen = 0;                      // latest interpolator edge after a beat
  longint idle_edges = 0;
  longint lane_idle_edges = 0;
  longint checked_edges = 0;
  longint read_edges = 0;

  // Catches core resets shorter than half a core period.
  always @(negedge bench.rst_n)
    reset_pulse = 1'b1;

  function automatic bit lanes_busy(longint at);
    foreach (commands[i])
      if (at >= commands[i] + 2 + READ_TO_LANE && at <= commands[i] + result_edge)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit command_running(longint at);
    foreach (commands[i])
      if (at >= commands[i] && at <= commands[i] + result_edge + 1)
        return 1'b1;
    return 1'b0;
  endfunction

  // A row is in the port register one edge after its last beat, then filtered in three phases.
  function automatic bit row_filtered(longint at, int delay);
    foreach (row_edges[i])
      if (at >= row_edges[i] + 1 + delay && at <= row_edges[i] + 3 + delay)
        return 1'b1;
    return 1'b0;
  endfunction

  // The same for window rows only, which input rows 5 to 36 complete.
  function automatic bit row_buffered(longint at, int stage);
    longint row;

    foreach (row_edges[i]) begin
      row = rows_received() - row_edges.size() + i;
      if (row % STRIP_ROWS >= FIRST_OUTPUT_ROW && at >= row_edges[i] + 1 + stage && at <= row_edges[i] + 3 + stage)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic clear_engine();
    commands.delete();
    row_edges.delete();
    group_need.delete();
    group_may.delete();
    spare_lanes.delete();
    buffer_write.delete();
    buffer_read.delete();
    mb_beats = 0;
    strip_until = -1;
    last_beat = -1;
    beats = 0;
    command_index = 0;
    for (int ch = 0; ch < 4; ch++)
      position[ch] = 0;
    for (int i = 0; i < gate_count; i++)
      open_segment[i] = 0;
  endtask

  // Input row r completes window row r - 5.
  function automatic longint rows_received();
    return (beats / STRIP_BEATS) * STRIP_ROWS + (beats % STRIP_BEATS) / 3;
  endfunction

  function automatic longint rows_written();
    longint rows;

    rows = (beats % STRIP_BEATS) / 3 - FIRST_OUTPUT_ROW;
    return (beats / STRIP_BEATS) * (STRIP_ROWS - FIRST_OUTPUT_ROW) + ((rows > 0) ? rows : 0);
  endfunction

  // Row counts once the interpolator has drained
  task automatic check_rows();
    longint plane_sum [4];
    longint entry_open [2][4];

    for (int p = 0; p < 4; p++) begin
      plane_sum[p] = 0;
      for (int e = 0; e < 2; e++)
        entry_open[e][p] = 0;
    end
    for (int i = 0; i < gate_count; i++) begin
      if (gate_kind[i] == BUFFER) begin
        plane_sum[gate_plane[i]] += open_segment[i];
        entry_open[gate_unit[i]][gate_plane[i]] = open_segment[i];
        if (open_segment[i] % 3 != 0)
          bench.fail($sformatf("%s opened %0d times, not three per row", gate_name[i], open_segment[i]));
      end
      if ((gate_kind[i] == PIXEL || gate_kind[i] == SAMPLE) &&
          open_segment[i] != unit_phases(gate_unit[i]) * rows_received())
        bench.fail($sformatf("%s opened %0d times for %0d filtered rows", gate_name[i], open_segment[i],
                             rows_received()));
    end
    if (buffer_gates == 0)
      return;
    for (int p = 0; p < 4; p++) begin
      if (plane_sum[p] != 3 * rows_written())
        bench.fail($sformatf("output buffer gates of plane %0d opened %0d times for %0d window rows", p,
                             plane_sum[p], rows_written()));
      for (int e = 0; e < 2; e++)
        if (entry_open[e][p] != entry_open[e][0])
          bench.fail($sformatf("output buffer entry %0d opened %0d times in plane %0d and %0d times in plane 0", e,
                               entry_open[e][p], p, entry_open[e][0]));
    end
  endtask

  // EDGE CHECKS
  task automatic gate_fail(int i, string rule);
    bench.fail($sformatf("%s open at core edge %0d %s", gate_name[i], edge_count, rule));
  endtask

  // Ports are taken through fme_tb's clocking block, enables at the falling edge before.
  always @(bench.cb) begin
    bit reset_now;
    bit skip;
    bit in_reset;
    bit open;
    bit idle;
    bit read_now;
    bit strip_now;
    logic [2:0] need;
    logic [2:0] may;
    logic [MAX_LANES-1:0] spare;
    int w;
    logic [1:0] write_due;
    logic [1:0] read_due;
    logic macro_enable;
    logic macro_write;
    int b;

    edge_count++;
    if (gate_count == 0)
      find_gates();
    if (!buffers_listed)
      find_buffers();

    // Core reset
    // The first edge of a reset still shows the enables from before it.
    reset_now = reset_pulse || !bench.cb.rst_n;
    reset_pulse = 1'b0;
    skip = !started || (reset_now && reset_hold == 0);
    if (reset_now) begin
      reset_hold = RESET_EDGES;
      started = 1'b1;
      clear_engine();
    end
    else if (reset_hold > 0) begin
      reset_hold--;
    end
    in_reset = reset_hold > 0;

    while (commands.size() > 0 && commands[0] + result_edge + 1 < edge_count)
      void'(commands.pop_front());
    while (row_edges.size() > 0 && row_edges[0] + 3 + SAMPLE_DELAY + 3 < edge_count)
      void'(row_edges.pop_front());
    read_now = group_need.exists(edge_count);
    need = read_now ? group_need[edge_count] : 3'b000;
    may = read_now ? group_may[edge_count] : 3'b000;
    spare = spare_lanes.exists(edge_count) ? spare_lanes[edge_count] : '0;
    if (read_now) begin
      group_need.delete(edge_count);
      group_may.delete(edge_count);
    end
    if (spare_lanes.exists(edge_count))
      spare_lanes.delete(edge_count);
    strip_now = edge_count <= strip_until;
    idle = !strip_now && !command_running(edge_count);

    if (!skip) begin
      checked_edges++;
      if (idle && !in_reset)
        idle_edges++;
      if (!lanes_busy(edge_count) && !in_reset)
        lane_idle_edges++;
      if (read_now)
        read_edges++;
    end

    for (int i = 0; i < gate_count; i++) begin
      open = fme_gate_list::open[i];
      if (open)
        open_total[i]++;
      if (skip || (in_reset && open_in_reset(gate_kind[i])))
        continue;

      if (!open) begin
        if (gate_kind[i] == READ && read_now)
          bench.fail($sformatf("%s closed at core edge %0d, which carries a read", gate_name[i], edge_count));
        if (gate_kind[i] == WORD && need[gate_unit[i]])
          bench.fail($sformatf("%s closed at core edge %0d, which carries a read of its group", gate_name[i],
                               edge_count));
        continue;
      end
      open_segment[i]++;

      if (idle && gate_kind[i] != CONFIG)
        gate_fail(i, in_reset ? "during a core reset" : "while the engine idles");
      case (gate_kind[i])
        LANE: begin
          if (!lanes_busy(edge_count))
            gate_fail(i, "with no read stream on its way to the lanes");
          if (spare[gate_unit[i]])
            open_spare[i]++;
        end
        READ:
          if (!read_now)
            gate_fail(i, "in a cycle that carries no read");
        WORD:
          if (!may[gate_unit[i]])
            gate_fail(i, "in a cycle that carries no read of its column group");
        INTERP: begin
          if (!strip_now)
            gate_fail(i, "with no strip row to filter or store");
          else if (edge_count - last_beat > drain_seen)
            drain_seen = int'(edge_count - last_beat);
        end
        BUFFER:
          if (!row_buffered(edge_count, plane_stage(gate_plane[i])))
            gate_fail(i, "while no window row reaches its plane");
        PIXEL:
          if (!row_filtered(edge_count, 0))
            gate_fail(i, "while no row is being filtered");
        SAMPLE:
          if (!row_filtered(edge_count, SAMPLE_DELAY))
            gate_fail(i, "while no row is being filtered");
        CONFIG: begin
          w = write_at(edge_count);
          if (w < 0)
            gate_fail(i, "outside a core-side register write");
          else
            writes[w].opens++;
        end
        default: ;
      endcase
    end

    // Macroblock buffer macros
    write_due = buffer_write.exists(edge_count) ? buffer_write[edge_count] : 2'b00;
    read_due = buffer_read.exists(edge_count) ? buffer_read[edge_count] : 2'b00;
    if (buffer_write.exists(edge_count))
      buffer_write.delete(edge_count);
    if (buffer_read.exists(edge_count))
      buffer_read.delete(edge_count);
    for (int i = 0; i < buffer_count; i++) begin
      b = buffer_index[i];
      macro_enable = fme_buffer_list::enable[i];
      macro_write = fme_buffer_list::write[i];
      if (macro_enable !== 1'b0)
        buffer_open[i]++;
      if (skip || b < 0)
        continue;

      if (write_due[b] && read_due[b])
        bench.fail($sformatf("a macroblock beat and a lane read both need %s at core edge %0d", buffer_name[i],
                             edge_count));
      if (write_due[b]) begin
        buffer_writes[i]++;
        if (macro_enable !== 1'b1 || macro_write !== 1'b1)
          bench.fail($sformatf("%s not written at core edge %0d, which carries a beat (A_MEN %b, A_WEN %b)",
                               buffer_name[i], edge_count, macro_enable, macro_write));
      end
      else if (read_due[b]) begin
        buffer_reads[i]++;
        if (macro_enable !== 1'b1 || macro_write !== 1'b0)
          bench.fail($sformatf("%s not read at core edge %0d, which carries a lane read (A_MEN %b, A_WEN %b)",
                               buffer_name[i], edge_count, macro_enable, macro_write));
      end
      else if (macro_enable !== 1'b0) begin
        bench.fail($sformatf("%s enabled at core edge %0d with no macroblock beat or lane read for it%s",
                             buffer_name[i], edge_count, in_reset ? ", during a core reset" : ""));
      end
    end

    // Traffic of this edge
    if (!skip && !in_reset && strip_until >= 0 && edge_count == strip_until + 1)
      check_rows();
    if (!skip && bench.cb.ref_valid && bench.cb.ref_ready) begin
      beats++;
      last_beat = edge_count;
      strip_until = edge_count + row_drain;
      if (beats % STRIP_BEATS % 3 == 0)
        row_edges.push_back(edge_count);
    end
    if (!skip && bench.cb.mb_valid && bench.cb.mb_ready) begin
      buffer_write[edge_count + WRITE_TO_MACRO] = 2'b01 << ((mb_beats / MB_BEATS) % 2);
      mb_beats++;
    end
    if (!skip && bench.cb.cmd_valid && bench.cb.cmd_ready) begin
      commands.push_back(edge_count);
      plan_reads(edge_count, bench.cb.cmd_data);
    end
    judge_writes(1'b0);
  end

  // REPORT
  initial begin
    wait (gate_count > 0);
    wait (!bench.running);
    check_rows();
    judge_writes(1'b1);
    if (bench.latency != 0 && bench.latency != result_edge)
      bench.fail($sformatf("latency %0d cycles, the schedule of %0d lanes gives %0d", bench.latency, lanes,
                           result_edge));
    $display("gate bench: %0d core edges checked, %0d with the engine idle, %0d with no read stream for the lanes",
             checked_edges, idle_edges, lane_idle_edges);
    $display("gate bench: %0d core edges carrying a read, %0d core-side register writes", read_edges, config_writes);
    $display("gate bench: interpolator open up to %0d edges after a strip beat, bound %0d", drain_seen, row_drain);
    for (int i = 0; i < gate_count; i++) begin
      $display("gate %s open %0d of %0d core cycles (%0.1f%%)", gate_name[i], open_total[i], edge_count,
               100.0 * real'(open_total[i]) / real'(edge_count));
      if (gate_kind[i] == LANE && open_spare[i] > 0)
        $display("gate %s open %0d cycles in rounds without a candidate", gate_name[i], open_spare[i]);
    end
    for (int i = 0; i < buffer_count; i++)
      $display("macro %s enabled %0d of %0d core cycles, %0d beat writes and %0d lane reads checked", buffer_name[i],
               buffer_open[i], edge_count, buffer_writes[i], buffer_reads[i]);
  end

endmodule
