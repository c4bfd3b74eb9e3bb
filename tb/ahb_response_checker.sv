// AHB-Lite slave response rules

module ahb_response_checker (
  input logic       fabric_clk,
  input logic       fabric_rst_n,
  input logic       enable,
  input logic       hsel,
  input logic [1:0] htrans,
  input logic       hready,
  input logic       hreadyout,
  input logic       hresp
);

  int failure_count = 0;

  // ERROR takes two cycles, the first with HREADYOUT low
  error_second_cycle: assert property (
    @(posedge fabric_clk) disable iff (!fabric_rst_n || !enable)
      hresp && !hreadyout |=> hresp && hreadyout
  ) else begin
    failure_count++;
    $error("ERROR response without its second cycle");
  end

  error_first_cycle: assert property (
    @(posedge fabric_clk) disable iff (!fabric_rst_n || !enable)
      hresp && hreadyout |-> $past(hresp && !hreadyout)
  ) else begin
    failure_count++;
    $error("ERROR response without its first cycle");
  end

  // IDLE, BUSY and unselected transfers get a zero-wait OKAY
  idle_okay: assert property (
    @(posedge fabric_clk) disable iff (!fabric_rst_n || !enable)
      hready && !(hsel && htrans[1]) |=> hreadyout && !hresp
  ) else begin
    failure_count++;
    $error("no zero-wait OKAY after an IDLE, BUSY or unselected address phase");
  end

  // Idle in reset and in the first cycle after it
  reset_idle: assert property (
    @(posedge fabric_clk) disable iff (!enable)
      !fabric_rst_n |=> hreadyout && !hresp
  ) else begin
    failure_count++;
    $error("slave not idle after a cycle of fabric reset");
  end

endmodule
