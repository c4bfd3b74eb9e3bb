// Tuple skid buffer

module tuple_skid_buffer #(
  parameter int WIDTH = 96
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int CHUNK = 64;
  localparam int CHUNKS = (WIDTH + CHUNK - 1) / CHUNK;

  logic             skid_empty;
  logic [WIDTH-1:0] skid_data;
  logic [WIDTH-1:0] main_next;
  logic             accept;
  logic             load_main;
  logic             main_enable;
  logic             skid_enable;

  // Ready comes straight from the skid flop
  assign in_ready = skid_empty;
  assign accept = in_valid && skid_empty;
  assign load_main = !out_valid || out_ready;
  assign main_enable = load_main && (!skid_empty || in_valid);
  assign skid_enable = accept && !load_main;
  assign main_next = skid_empty ? in_data : skid_data;

  // Valid flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_empty <= 1'b1;
    end else if (load_main) begin
      out_valid <= !skid_empty || in_valid;
      skid_empty <= 1'b1;
    end else if (accept) begin
      skid_empty <= 1'b0;
    end
  end

  // Data registers, one clock gate per chunk
  for (genvar chunk = 0; chunk < CHUNKS; chunk++) begin : g_chunk
    localparam int LOW = chunk * CHUNK;
    localparam int HIGH = (LOW + CHUNK > WIDTH) ? WIDTH - 1 : LOW + CHUNK - 1;

    logic              main_clock;
    logic              skid_clock;
    logic [HIGH-LOW:0] main_register;
    logic [HIGH-LOW:0] skid_register;

    clock_gate u_main_gate (
      .clk       (clk),
      .enable    (main_enable),
      .scan_en   (scan_en),
      .gated_clk (main_clock)
    );

    clock_gate u_skid_gate (
      .clk       (clk),
      .enable    (skid_enable),
      .scan_en   (scan_en),
      .gated_clk (skid_clock)
    );

    always_ff @(posedge main_clock) begin
      main_register <= main_next[HIGH:LOW];
    end

    always_ff @(posedge skid_clock) begin
      skid_register <= in_data[HIGH:LOW];
    end

    assign out_data[HIGH:LOW] = main_register;
    assign skid_data[HIGH:LOW] = skid_register;
  end

endmodule
