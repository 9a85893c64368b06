// ERROR clear and error event at one core_clk edge, judged at the register

// The checker binds to the register slave and goes only into an RTL run of the error_clears test.
// The sign-off testbench stays at the ports, so that it runs on the netlists as well, and the
// edge at which a clear meets an event cannot be seen there.
module csr_error_checker (
  input logic       core_clk,
  input logic       core_reset,
  input logic [1:0] error,
  input logic [1:0] clear_pulse,
  input logic       malformed_event,
  input logic       overflow_event
);
  logic [1:0] meeting;
  logic [1:0] met;
  int meetings[2];

  initial begin
    met = 2'b00;
    meetings[0] = 0;
    meetings[1] = 0;
  end

  assign meeting = clear_pulse & {overflow_event, malformed_event} & {2{!core_reset}};

  // the set wins, so the bit reads 1 after such an edge
  always @(posedge core_clk) begin
    for (int index = 0; index < 2; index++) begin
      if (met[index])
        assert (error[index])
        else $error("ERROR[%0d] cleared at the edge of its own error event", index);
      if (meeting[index]) begin
        meetings[index]++;
        $display("ERROR[%0d] clear and error event at one core_clk edge, %0d so far", index, meetings[index]);
      end
    end
    met <= meeting;
  end

  // A run in which no clear met an event has not tested the rule, so it fails
  final begin
    $display("error clear checker: %0d meetings on ERROR[0], %0d on ERROR[1]", meetings[0], meetings[1]);
    if (meetings[0] == 0 || meetings[1] == 0)
      $error("no clear met an error event on ERROR[%0d]", (meetings[0] == 0) ? 0 : 1);
  end
endmodule

bind csr csr_error_checker error_checker (.*);
