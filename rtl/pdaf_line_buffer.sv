module pdaf_line_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        line_write,
  input  logic [11:0] line_address,
  input  logic [29:0] line_data,
  output logic        line_write_ready,
  input  logic        fetch_start,
  input  logic [11:0] fetch_base_a,
  input  logic [11:0] fetch_base_b,
  output logic        word_valid,
  output logic [29:0] word_a,
  output logic [29:0] word_b
);

  localparam int MEMORIES = 5;

  // read sequencer, slots A, B and a free slot per word
  logic        active;
  logic [1:0]  phase;
  logic [5:0]  word;
  logic [11:0] read_a;
  logic [11:0] read_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      phase <= '0;
      word <= '0;
    end else if (fetch_start) begin
      active <= 1'b1;
      phase <= '0;
      word <= '0;
    end else if (active) begin
      if (phase == 2'd2) begin
        phase <= '0;
        word <= word + 6'd1;
        active <= word != 6'd39;
      end else begin
        phase <= phase + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_start) begin
      read_a <= fetch_base_a;
      read_b <= fetch_base_b;
    end else if (phase == 2'd2) begin
      read_a <= read_a + 12'd1;
      read_b <= read_b + 12'd1;
    end
  end

  logic        read_now;
  logic [11:0] read_address;
  logic [2:0]  read_memory;
  logic [2:0]  write_memory;
  logic        write;

  assign read_now = active && phase != 2'd2;
  assign read_address = phase[0] ? read_b : read_a;
  assign read_memory = read_address[11:9];
  assign write_memory = line_address[11:9];

  // reads keep their slots, a write waits while its memory is read
  assign line_write_ready = !(read_now && read_memory == write_memory);
  assign write = line_write && line_write_ready;

  // macro pins, driven straight from flops
  logic [MEMORIES-1:0] csb;
  logic [MEMORIES-1:0] web;
  logic [8:0]          address [MEMORIES];
  logic [29:0]         write_data;
  logic [31:0]         read_data [MEMORIES];
  logic [29:0]         read_register [MEMORIES];

  always_ff @(posedge clk) begin
    if (write) begin
      write_data <= line_data;
    end
  end

  for (genvar m = 0; m < MEMORIES; m++) begin : g_memory
    logic read_here;
    logic write_here;

    assign read_here = read_now && read_memory == m;
    assign write_here = write && write_memory == m;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        csb[m] <= 1'b1;
        web[m] <= 1'b1;
      end else begin
        csb[m] <= !(read_here || write_here);
        web[m] <= !write_here;
      end
    end

    always_ff @(posedge clk) begin
      address[m] <= read_here ? read_address[8:0] : line_address[8:0];
    end

    // read data follow the falling edge, so they go into flops with no
    // logic in front
    always_ff @(posedge clk) begin
      read_register[m] <= read_data[m][29:0];
    end
  end

  pdaf_lb_ram u_ram_0 (
    .clk(clk),
    .csb(csb[0]),
    .web(web[0]),
    .address(address[0]),
    .write_data({2'b00, write_data}),
    .read_data(read_data[0])
  );

  pdaf_lb_ram u_ram_1 (
    .clk(clk),
    .csb(csb[1]),
    .web(web[1]),
    .address(address[1]),
    .write_data({2'b00, write_data}),
    .read_data(read_data[1])
  );

  pdaf_lb_ram u_ram_2 (
    .clk(clk),
    .csb(csb[2]),
    .web(web[2]),
    .address(address[2]),
    .write_data({2'b00, write_data}),
    .read_data(read_data[2])
  );

  pdaf_lb_ram u_ram_3 (
    .clk(clk),
    .csb(csb[3]),
    .web(web[3]),
    .address(address[3]),
    .write_data({2'b00, write_data}),
    .read_data(read_data[3])
  );

  pdaf_lb_ram u_ram_4 (
    .clk(clk),
    .csb(csb[4]),
    .web(web[4]),
    .address(address[4]),
    .write_data({2'b00, write_data}),
    .read_data(read_data[4])
  );

  // read pipeline: slot, pins, macro, pin register
  logic [2:0]          read_a_stage;
  logic [2:0]          read_b_stage;
  logic [MEMORIES-1:0] memory_stage [3];
  logic [MEMORIES-1:0] read_select;
  logic [29:0]         word_a_hold;
  logic [29:0]         selected;

  for (genvar m = 0; m < MEMORIES; m++) begin : g_select
    assign read_select[m] = read_memory == m;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_a_stage <= '0;
      read_b_stage <= '0;
      word_valid <= 1'b0;
    end else begin
      read_a_stage <= {read_a_stage[1:0], read_now & ~phase[0]};
      read_b_stage <= {read_b_stage[1:0], read_now & phase[0]};
      word_valid <= read_b_stage[2];
    end
  end

  always_ff @(posedge clk) begin
    memory_stage[0] <= read_select;
    memory_stage[1] <= memory_stage[0];
    memory_stage[2] <= memory_stage[1];
  end

  always_comb begin
    selected = '0;
    for (int m = 0; m < MEMORIES; m++) begin
      selected = selected | ({30{memory_stage[2][m]}} & read_register[m]);
    end
  end

  always_ff @(posedge clk) begin
    if (read_a_stage[2]) begin
      word_a_hold <= selected;
    end

    if (read_b_stage[2]) begin
      word_a <= word_a_hold;
      word_b <= selected;
    end
  end

endmodule
