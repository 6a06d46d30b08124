// Window store of the four planes with its access and read registers.
module fme_window (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         rd_issue,
  input  logic [1:0]   rd_chan,
  input  logic [4:0]   rd_row,
  input  logic [5:0]   rd_col,
  input  logic [8:0]   rd_tag,

  input  logic         wr_request,
  input  logic [1:0]   wr_chan,
  input  logic [4:0]   wr_row,
  input  logic [1:0]   wr_slot,
  input  logic [511:0] wr_data,
  output logic         wr_accept,

  output logic         rd_valid,
  output logic [767:0] rd_data,
  output logic [23:0]  rd_col_f1,     // one copy per plane
  output logic [8:0]   rd_tag_f1
);

  // A write only takes a cycle that carries no read.
  assign wr_accept = wr_request & ~rd_issue;

  // WORD PLACEMENT

  logic [2:0] first_word;
  logic       first_high;
  logic [2:0] read_group;  // groups of words w0 and w1
  logic [2:0] read_high;   // address bit w div 3 per column group
  logic [2:0] write_hit;
  logic [2:0] write_high;
  logic [2:0] write_upper; // group takes pixels 8 to 15

  assign first_word = rd_col[5:3];
  assign first_high = (first_word >= 3'd3);

  // A read enables only the groups of w0 and w1. The decode is the
  // aligner's, so the aligner never selects a word of the idle group.
  always_comb begin
    case (first_word)
      3'd1, 3'd4: read_group = 3'b110;
      3'd2, 3'd5: read_group = 3'b101;
      default:    read_group = 3'b011;
    endcase
  end

  // The second word of a row wraps from group 2 into group 0, which then
  // holds the other half of the address range.
  assign read_high[0] = first_high ^ ((first_word == 3'd2) | (first_word == 3'd5));
  assign read_high[1] = first_high;
  assign read_high[2] = first_high;

  always_comb begin
    case (wr_slot)
      2'd0: begin
        write_hit   = 3'b011;
        write_high  = 3'b000;
        write_upper = 3'b010;
      end
      2'd1: begin
        write_hit   = 3'b101;
        write_high  = 3'b001;
        write_upper = 3'b001;
      end
      default: begin
        write_hit   = 3'b110;
        write_high  = 3'b110;
        write_upper = 3'b100;
      end
    endcase
  end

  // F0 ACCESS REGISTERS

  logic [2:0]  group_enable;
  logic [2:0]  group_write;
  logic [7:0]  group_address [3];
  logic [63:0] group_data    [4][3];
  logic [63:0] macro_data    [4][3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_enable <= '0;
      group_write  <= '0;
    end else begin
      group_enable <= ({3{rd_issue}} & read_group) | ({3{wr_accept}} & write_hit);
      group_write  <= {3{wr_accept}} & write_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 3; g++) begin
      if (rd_issue) begin
        group_address[g] <= {rd_chan, rd_row, read_high[g]};
      end else if (wr_request & write_hit[g]) begin
        group_address[g] <= {wr_chan, wr_row, write_high[g]};
      end

      if (wr_accept & write_hit[g]) begin
        for (int p = 0; p < 4; p++) begin
          group_data[p][g] <= write_upper[g] ? wr_data[128 * p + 64 +: 64] : wr_data[128 * p +: 64];
        end
      end
    end
  end

  // MACROS

  for (genvar p = 0; p < 4; p++) begin : g_plane
    for (genvar g = 0; g < 3; g++) begin : g_group
      fme_sram_256x64 u_sram (
        .clk        (clk),
        .enable     (group_enable[g]),
        .write      (group_write[g]),
        .address    (group_address[g]),
        .write_data (group_data[p][g]),
        .read_data  (macro_data[p][g])
      );
    end
  end

  // READ PIPELINE

  logic       access_read;  // F0 holds a read
  logic       macro_read;   // macros clocked a read at the last edge
  logic [2:0] macro_group;  // groups enabled at the last edge
  logic [8:0] access_tag;
  logic [5:0] access_col;
  logic [8:0] macro_tag;
  logic [5:0] macro_col;
  logic       read_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_read <= 1'b0;
      macro_read  <= 1'b0;
      macro_group <= '0;
      rd_valid    <= 1'b0;
    end else begin
      access_read <= rd_issue;
      macro_read  <= access_read;
      macro_group <= group_enable;
      rd_valid    <= macro_read;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_issue) begin
      access_tag <= rd_tag;
      access_col <= rd_col;
    end
    if (access_read) begin
      macro_tag <= access_tag;
      macro_col <= access_col;
    end
  end

  fme_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (macro_read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // Each plane's aligner gets its own copy of the column, because one copy
  // fanned out to all 288 selects missed the period at placement.
  (* keep *) logic [23:0] column_copies;

  always_ff @(posedge read_clk) begin
    for (int p = 0; p < 4; p++) begin
      column_copies[6 * p +: 6] <= macro_col;
    end
    rd_tag_f1 <= macro_tag;
  end

  assign rd_col_f1 = column_copies;

  // Read data per column group
  // An idle group's macros keep driving their last word, so its registers
  // stay closed and hold an older word that the aligner does not select.
  for (genvar g = 0; g < 3; g++) begin : g_word
    logic             word_clk;
    logic [3:0][63:0] read_word;

    fme_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (macro_read & macro_group[g]),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      for (int p = 0; p < 4; p++) begin
        read_word[p] <= macro_data[p][g];
      end
    end

    for (genvar p = 0; p < 4; p++) begin : g_plane
      assign rd_data[(3 * p + g) * 64 +: 64] = read_word[p];
    end
  end

endmodule
