// Delay line of 512 words in eight register-file macros, with the read pipeline and the sample window.
module vtr_delay_line (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [127:0] write_data,
  input  logic         write_valid,
  input  logic [9:0]   write_index,
  input  logic [9:0]   port_index,
  input  logic [8:0]   depth,
  input  logic [2:0]   dist_k,
  input  logic [7:0]   dist_mu,
  output logic [9:0]   read_index,
  output logic         read_valid,
  output wire  [511:0] taps,
  output logic [7:0]   tap_mu,
  output logic         tap_valid,
  output logic         tap_start
);

  localparam int RANKS = 4;
  localparam int COLUMNS = 2;
  localparam int ADDRESSES = 512;
  localparam int LANES = 4;
  localparam int CHANNELS = 4;
  localparam int TAPS = 4;
  localparam int POSITIONS = LANES + TAPS - 1;

  // READ ADDRESS
  // DEPTH 0 acts as 1.
  logic [9:0] depth_words;

  assign depth_words = {1'b0, depth[8:1], depth[0] | ~|depth[8:1]};

  always_ff @(posedge clk) read_index <= port_index - depth_words;

  // MACROS AND READ CAPTURE
  // Every cycle writes the addressed rank and reads the addressed rank. The
  // capture registers stay beside their own macro.
  wire [127:0] capture_word [RANKS];

  for (genvar r = 0; r < RANKS; r++) begin : g_rank
    localparam logic [1:0] RANK = r;
    for (genvar c = 0; c < COLUMNS; c++) begin : g_col
      wire [63:0] read_data;
      logic [63:0] capture;

      vtr_ram_1r1w_128x64 u_ram (
        .clk           (clk),
        .write_enable  (write_index[8:7] == RANK),
        .write_address (write_index[6:0]),
        .write_data    (write_data[64*c +: 64]),
        .read_enable   (read_index[8:7] == RANK),
        .read_address  (read_index[6:0]),
        .read_data     (read_data)
      );

      always_ff @(posedge clk) capture <= read_data;

      assign capture_word[r][64*c +: 64] = capture;
    end
  end

  // VALID STORE
  // Written and read on the macro addresses, so a read at the edge of a
  // write returns the old bit as the macros do.
  logic [ADDRESSES-1:0] valid_store;

  for (genvar a = 0; a < ADDRESSES; a++) begin : g_valid
    always_ff @(posedge clk) begin
      if (rst) begin
        valid_store[a] <= 1'b0;
      end else if (write_index[8:0] == a) begin
        valid_store[a] <= write_valid;
      end
    end
  end

  // READ PIPELINE
  logic [1:0] read_rank;
  logic       read_start;
  logic       capture_valid;
  logic [1:0] capture_rank;
  logic       capture_start;
  logic [127:0] mux_data;
  logic       mux_valid;
  logic       mux_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      capture_valid <= 1'b0;
      mux_valid <= 1'b0;
    end else begin
      read_valid <= valid_store[read_index[8:0]];
      capture_valid <= read_valid;
      mux_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_rank <= read_index[8:7];
    read_start <= read_index[7:0] == 8'd0;
    capture_rank <= read_rank;
    capture_start <= read_start;
    mux_data <= capture_word[capture_rank];
    mux_start <= capture_start;
  end

  // WINDOW
  // Only W1 and W2 are registers. The rank-mux word is W2 of the next window
  // and is used as it arrives, so W0 needs no register of its own.
  wire window_clk;
  logic [127:0] window_middle;  // W1
  logic [127:0] window_newest;  // W2
  logic         newest_start;

  vtr_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (mux_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (rst) begin
      window_middle <= '0;
      window_newest <= '0;
      newest_start <= 1'b0;
    end else begin
      window_middle <= window_newest;
      window_newest <= mux_data;
      newest_start <= mux_start;
    end
  end

  // TAP SELECTION
  // Lane j, tap t of a channel is s[k + j + t], so each channel needs only
  // s[k] .. s[k + 6] and neighbouring lanes share them. k above 5 acts as 5.
  logic [2:0] offset;

  always_comb begin
    case (dist_k)
      3'd0, 3'd1, 3'd2, 3'd3, 3'd4: offset = dist_k;
      default: offset = 3'd5;
    endcase
  end

  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_channel
    wire [95:0] row;  // s[0] .. s[11], 8 bits each
    logic [8*POSITIONS-1:0] shift;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_row
      assign row[8*lane +: 8] = window_middle[8*(4*lane + ch) +: 8];
      assign row[8*(lane + 4) +: 8] = window_newest[8*(4*lane + ch) +: 8];
      assign row[8*(lane + 8) +: 8] = mux_data[8*(4*lane + ch) +: 8];
    end

    always_ff @(posedge window_clk) shift <= row[8*offset +: 8*POSITIONS];

    for (genvar j = 0; j < LANES; j++) begin : g_lane
      for (genvar t = 0; t < TAPS; t++) begin : g_tap
        assign taps[8*(4*(4*j + ch) + t) +: 8] = shift[8*(j + t) +: 8];
      end
    end
  end

  // WINDOW-AND-SHIFT REGISTER
  always_ff @(posedge window_clk) begin
    tap_mu <= dist_mu;
    tap_start <= newest_start;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_valid <= 1'b0;
    end else begin
      tap_valid <= mux_valid;
    end
  end

endmodule
