// ============================================================================
// axis_checker.sv   AXI4-Stream protocol checker of the descriptor port
// ============================================================================

module axis_checker (
  input  logic         clk,
  input  logic         armed,
  input  logic         tvalid,
  input  logic         tready,
  input  logic [127:0] tdata,
  input  logic         tlast,
  output int           violations
);

  timeunit      1ns;
  timeprecision 1ps;

  logic         pending;
  logic [127:0] held_data;
  logic         held_last;

  initial begin
    violations = 0;
    pending    = 1'b0;
    held_data  = '0;
    held_last  = 1'b0;
  end

  // Sampled at the rising edge, where the handshake happens. With no beat
  // shown or held the process sleeps until desc_tvalid leaves 0.
  always begin
    @(posedge clk);
    if (!armed || (tvalid === 1'b0 && !pending)) begin
      pending = 1'b0;
      wait (armed && tvalid !== 1'b0);
    end else begin
      if ($isunknown(tvalid)) begin
        report("desc_tvalid is unknown");
      end else if (pending && !tvalid) begin
        report("desc_tvalid fell before its beat was taken");
      end else if (pending && (tdata !== held_data || tlast !== held_last)) begin
        report($sformatf("beat changed while held off: %h/%0d became %h/%0d",
                         held_data, held_last, tdata, tlast));
      end

      if (tvalid === 1'b1 && ($isunknown(tdata) || $isunknown(tlast))) begin
        report("desc_tdata or desc_tlast is unknown while valid");
      end

      pending   = (tvalid === 1'b1) && (tready !== 1'b1);
      held_data = tdata;
      held_last = tlast;
    end
  end

  function automatic void report(string message);
    violations = violations + 1;
    if (violations <= 10) begin
      $display("ERROR %0.3f ns: descriptor port: %s", $realtime, message);
    end
  endfunction

endmodule
