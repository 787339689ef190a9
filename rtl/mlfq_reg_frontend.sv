// Register port front end on the management clock

module mlfq_reg_frontend (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,

  // register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // request toward the core clock domain
  output logic        request_level,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_wdata,
  input  logic        core_ack_level,
  input  logic [31:0] core_read_data
);

  logic ack_seen;
  logic accept;
  logic complete;

  sync_2ff u_ack_sync (
    .clock(clock),
    .data_in(core_ack_level),
    .data_out(ack_seen)
  );

  // Accept only once the core has dropped its last ack, also after a reset of this domain.
  assign accept = reg_req && !request_level && !reg_ack && !ack_seen;
  assign complete = request_level && ack_seen && !reg_ack;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      request_level <= 1'b0;
      reg_ack <= 1'b0;
    end else if (accept) begin
      request_level <= 1'b1;
    end else if (complete) begin
      reg_ack <= 1'b1;
    end else if (reg_ack && !reg_req) begin
      request_level <= 1'b0;
      reg_ack <= 1'b0;
    end
  end

  // hold the request while its level is up
  logic request_clock;

  clock_gate u_request_gate (
    .clock(clock),
    .enable(accept),
    .reset_n(1'b1),
    .scan_en(scan_en),
    .gated_clock(request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_write <= reg_write;
    request_address <= reg_addr;
    request_wdata <= reg_wdata;
  end

  // take the read data once the core's ack is seen
  logic read_clock;

  clock_gate u_read_gate (
    .clock(clock),
    .enable(complete),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .gated_clock(read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (!reset_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= core_read_data;
    end
  end

endmodule
