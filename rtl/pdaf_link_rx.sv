module pdaf_link_rx (
  input  logic        clk_core,
  input  logic        clk_link,
  input  logic        rst_core_n,
  input  logic        rst_link_n,
  input  logic        scan_en,
  input  logic        link_valid,
  input  logic [31:0] link_data,
  output logic        link_ready,
  output logic        beat_valid,
  output logic [31:0] beat_data,
  input  logic        beat_ready,
  output logic        link_up
);

  localparam int DEPTH = 8;

  logic [DEPTH-1:0] entry_clk;
  logic [31:0]      storage [DEPTH];
  logic [3:0]       write_pointer;
  logic [3:0]       write_gray;
  logic [3:0]       read_pointer;
  logic [3:0]       read_gray;
  logic [3:0]       write_gray_synced;
  logic [3:0]       read_gray_synced;
  logic             link_side_up;
  logic             core_up;
  logic             core_up_seen;

  // link side
  logic       write;
  logic [3:0] write_pointer_next;
  logic [3:0] write_gray_next;
  logic       full_next;

  assign write = link_valid & link_ready;
  assign write_pointer_next = write_pointer + {3'd0, write};
  assign write_gray_next = write_pointer_next ^ (write_pointer_next >> 1);
  assign full_next = write_gray_next == {~read_gray_synced[3:2], read_gray_synced[1:0]};

  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      write_pointer <= '0;
      write_gray <= '0;
      link_ready <= 1'b0;
      link_side_up <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_gray_next;
      link_ready <= core_up_seen & ~full_next;
      link_side_up <= 1'b1;
    end
  end

  // storage, one clock gate per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    pdaf_clock_gate u_gate (
      .clk(clk_link),
      .enable(write && write_pointer[2:0] == i),
      .scan_en(scan_en),
      .gated_clk(entry_clk[i])
    );

    logic [31:0] word;

    always_ff @(posedge entry_clk[i]) begin
      word <= link_data;
    end

    assign storage[i] = word;
  end

  pdaf_sync #(.WIDTH(4), .STAGES(2)) u_read_gray_sync (
    .clk(clk_link),
    .rst_n(rst_link_n),
    .d(read_gray),
    .q(read_gray_synced)
  );

  pdaf_sync #(.WIDTH(1), .STAGES(2)) u_core_up_sync (
    .clk(clk_link),
    .rst_n(rst_link_n),
    .d(core_up),
    .q(core_up_seen)
  );

  // core side
  pdaf_sync #(.WIDTH(4), .STAGES(3)) u_write_gray_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(write_gray),
    .q(write_gray_synced)
  );

  // link_up has one stage fewer than the write pointer, so a link reset
  // stops the reads before the cleared pointer arrives
  pdaf_sync #(.WIDTH(1), .STAGES(2)) u_link_up_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(link_side_up),
    .q(link_up)
  );

  logic       read;
  logic [3:0] read_pointer_next;

  assign read = link_up && write_gray_synced != read_gray && (!beat_valid || beat_ready);
  assign read_pointer_next = link_up ? read_pointer + {3'd0, read} : 4'd0;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_up <= 1'b0;
      read_pointer <= '0;
      read_gray <= '0;
      beat_valid <= 1'b0;
    end else begin
      core_up <= 1'b1;
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      beat_valid <= read | (link_up & beat_valid & ~beat_ready);
    end
  end

  always_ff @(posedge clk_core) begin
    if (read) begin
      beat_data <= storage[read_pointer[2:0]];
    end
  end

endmodule
