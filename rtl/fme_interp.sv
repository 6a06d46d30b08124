// Six-tap interpolation of reference strips into the four window planes.
module fme_interp (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic [63:0]  beat_data,
  input  logic [1:0]   beat_word,
  input  logic [5:0]   beat_row,
  input  logic [1:0]   strip_chan,
  input  logic [1:0]   strip_slot,
  output logic         row_free,

  output logic         wr_request,
  output logic [1:0]   wr_chan,
  output logic [4:0]   wr_row,
  output logic [1:0]   wr_slot,
  output logic [511:0] wr_data,
  output logic         wr_last,
  input  logic         wr_accept
);

  localparam int UNITS = 6;  // columns filtered per cycle

  // Saturation of a shifted sum to a pixel
  function automatic logic [7:0] clip(input logic [9:0] value);
    if (value[9]) begin
      return 8'd0;
    end
    if (value[8]) begin
      return 8'd255;
    end
    return value[7:0];
  endfunction

  function automatic logic [15:0] extend(input logic [14:0] value);
    return {value[14], value};
  endfunction

  // CLOCK GATE

  logic       gated_clk;
  logic       active;
  logic [2:1] step;        // phases 1 and 2 of the row in progress
  logic       valid_1;
  logic       valid_2;
  logic       write_1;
  logic       write_2;
  logic       write_3;

  assign active = beat_valid | step[1] | step[2] | valid_1 | valid_2 | write_3 | row_free;

  // The gate also opens while reset is asserted, so the registers behind it
  // are cleared through the clock when the reset has no falling edge, as at
  // the start of a simulation.
  fme_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // PHASE CONTROL

  // A row is filtered in three phases of six, six and four columns. Phase 0
  // runs while the last beat of the row sits in the port register, so the
  // phase 2 window has taken columns 14 and 15 before the middle word of the
  // next row can arrive.
  logic       row_start;
  logic       row_emit;
  logic       valid_0;
  logic       write_0;
  logic       emit_0;
  logic [1:0] phase_0;
  logic [1:0] phase_1;
  logic [1:0] phase_2;
  logic [1:0] phase_3;
  logic       entry_1;
  logic       entry_2;
  logic       entry_3;
  logic       write_pointer;
  logic       read_pointer;
  logic [1:0] full;

  assign row_start = beat_valid & (beat_word == 2'd2);
  assign valid_0   = row_start | step[1] | step[2];
  assign phase_0   = {step[2], step[1]};
  assign emit_0    = row_start ? (beat_row >= 6'd5) : row_emit;
  assign write_0   = valid_0 & emit_0;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      step          <= '0;
      row_emit      <= 1'b0;
      write_pointer <= 1'b0;
      valid_1       <= 1'b0;
      valid_2       <= 1'b0;
      write_1       <= 1'b0;
      write_2       <= 1'b0;
      write_3       <= 1'b0;
      phase_1       <= '0;
      phase_2       <= '0;
      phase_3       <= '0;
      entry_1       <= 1'b0;
      entry_2       <= 1'b0;
      entry_3       <= 1'b0;
    end else begin
      step[1] <= row_start;
      step[2] <= step[1];
      if (row_start) begin
        row_emit <= emit_0;
      end
      if (step[2] & row_emit) begin
        write_pointer <= ~write_pointer;
      end

      valid_1 <= valid_0;
      valid_2 <= valid_1;
      write_1 <= write_0;
      write_2 <= write_1;
      write_3 <= write_2;
      phase_1 <= phase_0;
      phase_2 <= phase_1;
      phase_3 <= phase_2;
      entry_1 <= write_pointer;
      entry_2 <= entry_1;
      entry_3 <= entry_2;
    end
  end

  // ROW ASSEMBLY

  logic [47:0] left_pixels;    // columns 2 to 7
  logic [63:0] middle_pixels;  // columns 8 to 15
  logic [55:0] right_pixels;   // columns 16 to 22
  logic [39:0] middle_early;
  logic [87:0] window;         // eleven columns of the phase in progress

  always_ff @(posedge gated_clk) begin
    if (beat_valid) begin
      case (beat_word)
        2'd0:    left_pixels   <= beat_data[63:16];
        2'd1:    middle_pixels <= beat_data;
        default: right_pixels  <= beat_data[55:0];
      endcase
    end
  end

  // Phase window
  // The window of the next phase is loaded one cycle ahead so that the
  // filters start from flops. Outside phases 0 and 1 the window of a
  // possible phase 0 is loaded, taking the middle word from the port
  // register when it arrives in the cycle before the last beat.
  assign middle_early = (beat_valid & (beat_word == 2'd1)) ? beat_data[39:0] : middle_pixels[39:0];

  always_ff @(posedge gated_clk) begin
    if (row_start) begin
      window <= {beat_data[23:0], middle_pixels};
    end else if (step[1]) begin
      // columns 23 and 24 do not exist and reach only the idle units 4 and 5
      window <= {16'd0, right_pixels, middle_pixels[63:48]};
    end else begin
      window <= {middle_early, left_pixels};
    end
  end

  // FILTER UNITS

  logic [7:0] plane_pixel [4][UNITS];

  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    // Units 4 and 5 serve phases 0 and 1 only, so their history holds two
    // column positions instead of three.
    localparam int DEPTH = (u < 4) ? 3 : 2;

    logic [5:0][7:0]    horizontal;
    logic [5:0][7:0]    vertical;
    logic [5:0][14:0]   column;
    logic [4:0][7:0]    pixel_store  [DEPTH];  // rows r-5 to r-1, head first
    logic [4:0][14:0]   sample_store [DEPTH];
    logic               pixel_shift;
    logic               sample_shift;
    logic               pixel_clk;
    logic               sample_clk;

    logic signed [10:0] half_outer;
    logic signed [9:0]  half_inner;
    logic        [8:0]  half_centre;
    logic signed [10:0] vertical_outer;
    logic signed [9:0]  vertical_inner;
    logic        [8:0]  vertical_centre;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [14:0]        vertical_sum;   // bits below 5 only carry
    logic [19:0]        diagonal_sum;   // bits below 10 only carry
    /* verilator lint_on UNUSEDSIGNAL */
    logic [14:0]        sample;
    logic signed [15:0] diagonal_outer;
    logic signed [15:0] diagonal_inner;
    logic signed [15:0] diagonal_centre;

    assign horizontal = window[8 * u +: 48];
    assign vertical   = {horizontal[2], pixel_store[0]};
    assign column     = {sample, sample_store[0]};

    // Every filter is split as (s1 - s2) + 4 (s3 - s2) + 16 s3, with
    // s1 = a + f, s2 = b + e and s3 = c + d, to keep one carry chain per stage.

    // b1 and h1 partial sums
    // The rounding offset 16 of H and V is added here. Through the vertical
    // filter the offset of b1 sums to 512, which is the rounding of D, so
    // the stored samples are b1 + 16 and D needs no offset of its own.
    always_ff @(posedge gated_clk) begin
      half_outer      <= 11'(horizontal[0]) + 11'(horizontal[5])
                         - 11'(horizontal[1]) - 11'(horizontal[4]) + 11'd16;
      half_inner      <= 10'(horizontal[2]) + 10'(horizontal[3])
                         - 10'(horizontal[1]) - 10'(horizontal[4]);
      half_centre     <= 9'(horizontal[2]) + 9'(horizontal[3]);
      vertical_outer  <= 11'(vertical[0]) + 11'(vertical[5])
                         - 11'(vertical[1]) - 11'(vertical[4]) + 11'd16;
      vertical_inner  <= 10'(vertical[2]) + 10'(vertical[3])
                         - 10'(vertical[1]) - 10'(vertical[4]);
      vertical_centre <= 9'(vertical[2]) + 9'(vertical[3]);
    end

    // Integer history
    // The stores rotate by one column position per phase, so the head always
    // holds the columns of the phase at hand and needs no read select.
    assign pixel_shift = valid_0 & ((u < 4) | (phase_0 != 2'd2));

    // Units 0 to 3 share their enables, so their gates are kept apart.
    (* keep *) fme_clock_gate u_pixel_gate (
      .clk         (clk),
      .enable      (pixel_shift),
      .test_enable (scan_en),
      .gated_clk   (pixel_clk)
    );

    always_ff @(posedge pixel_clk) begin
      for (int i = 0; i < DEPTH - 1; i++) begin
        pixel_store[i] <= pixel_store[i + 1];
      end
      pixel_store[DEPTH - 1] <= {horizontal[2], pixel_store[0][4:1]};
    end

    // b1 and V sums
    assign vertical_sum = 15'(vertical_outer) + (15'(vertical_inner) << 2) + (15'(vertical_centre) << 4);

    always_ff @(posedge gated_clk) begin
      sample <= 15'(half_outer) + (15'(half_inner) << 2) + (15'(half_centre) << 4);
    end

    // b1 history
    assign sample_shift = valid_2 & ((u < 4) | (phase_2 != 2'd2));

    (* keep *) fme_clock_gate u_sample_gate (
      .clk         (clk),
      .enable      (sample_shift),
      .test_enable (scan_en),
      .gated_clk   (sample_clk)
    );

    always_ff @(posedge sample_clk) begin
      for (int i = 0; i < DEPTH - 1; i++) begin
        sample_store[i] <= sample_store[i + 1];
      end
      sample_store[DEPTH - 1] <= {sample, sample_store[0][4:1]};
    end

    // j1 partial sums
    always_ff @(posedge gated_clk) begin
      diagonal_outer  <= extend(column[0]) + extend(column[5]) - extend(column[1]) - extend(column[4]);
      diagonal_inner  <= extend(column[2]) + extend(column[3]) - extend(column[1]) - extend(column[4]);
      diagonal_centre <= extend(column[2]) + extend(column[3]);
    end

    // j1 sum
    assign diagonal_sum = 20'(diagonal_outer) + (20'(diagonal_inner) << 2) + (20'(diagonal_centre) << 4);

    // Plane outputs
    assign plane_pixel[0][u] = pixel_store[0][2];
    assign plane_pixel[1][u] = clip(sample_store[0][2][14:5]);
    assign plane_pixel[2][u] = clip(vertical_sum[14:5]);
    assign plane_pixel[3][u] = clip(diagonal_sum[19:10]);
  end

  // OUTPUT BUFFER

  // The port only admits a row when one of the two entries is free for it,
  // so an entry is owned by its row from phase 0 on and each plane is
  // written in place.
  logic [3:0]      stage_write;
  logic [3:0][1:0] stage_phase;
  logic [3:0]      stage_entry;
  logic [511:0]    entry_data   [2];
  logic [1:0]      entry_chan   [2];
  logic [1:0]      entry_slot   [2];
  logic [4:0]      entry_row    [2];
  logic [1:0]      entry_last;

  assign stage_write = {write_3, write_2, write_1, write_0};
  assign stage_phase = {phase_3, phase_2, phase_1, phase_0};
  assign stage_entry = {entry_3, entry_2, entry_1, write_pointer};

  for (genvar e = 0; e < 2; e++) begin : g_entry
    for (genvar p = 0; p < 4; p++) begin : g_plane
      localparam int S = (p == 1) ? 2 : (p == 2) ? 1 : p;  // I at stage 0, V at 1, H at 2, D at 3

      logic             buffer_clk;
      logic [15:0][7:0] buffer_pixel;

      fme_clock_gate u_buffer_gate (
        .clk         (clk),
        .enable      (stage_write[S] & (stage_entry[S] == 1'(e))),
        .test_enable (scan_en),
        .gated_clk   (buffer_clk)
      );

      always_ff @(posedge buffer_clk) begin
        for (int x = 0; x < 16; x++) begin
          if (stage_phase[S] == 2'(x / UNITS)) begin
            buffer_pixel[x] <= plane_pixel[p][x % UNITS];
          end
        end
      end

      assign entry_data[e][128 * p +: 128] = buffer_pixel;
    end
  end

  // Row tags
  always_ff @(posedge gated_clk) begin
    if (row_start & emit_0) begin
      entry_chan[write_pointer] <= strip_chan;
      entry_slot[write_pointer] <= strip_slot;
      entry_row[write_pointer]  <= 5'(beat_row - 6'd5);
      entry_last[write_pointer] <= (beat_row == 6'd36);
    end
  end

  // Entry state
  assign row_free = wr_request & wr_accept;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      full         <= '0;
      read_pointer <= 1'b0;
    end else begin
      if (row_free) begin
        full[read_pointer] <= 1'b0;
        read_pointer       <= ~read_pointer;
      end
      if (write_3 && phase_3 == 2'd2) begin
        full[entry_3] <= 1'b1;
      end
    end
  end

  // WRITE PORT

  assign wr_request = full[read_pointer];
  assign wr_chan    = entry_chan[read_pointer];
  assign wr_slot    = entry_slot[read_pointer];
  assign wr_row     = entry_row[read_pointer];
  assign wr_last    = entry_last[read_pointer];

  assign wr_data = entry_data[read_pointer];

endmodule
