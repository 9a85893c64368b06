// Code word fetches of the strip builder, judged against the record's code word count

// The checker binds to the strip builder and goes only into an RTL run of the strip tests. It takes
// the code count that the vertex decoder hands over for the walked buffer when the walk starts, and
// fails the run on a code word fetch at or past the record's last code word. Such a fetch changes
// no segment or hit, only the cycles in which the walk reads vertices, and the testbench at the
// ports does not judge those cycles.
module strip_fetch_checker (
  input logic       core_clk,
  input logic       reset,
  input logic       walk_waiting,
  input logic       walk_buffer,
  input logic [1:0] cluster_ready,
  input logic [7:0] cluster_codes_0,
  input logic [7:0] cluster_codes_1,
  input logic       do_fetch,
  input logic [6:0] fetch_word
);
  localparam int REPORTED = 5;

  logic       walking;
  logic [7:0] record_codes;
  logic [7:0] record_words;
  int walks;
  int fetches;
  int past_end;

  initial begin
    walking = 1'b0;
    walks = 0;
    fetches = 0;
    past_end = 0;
  end

  // two codes a word, so an odd count leaves half of the last word unused
  assign record_words = 8'((9'(record_codes) + 9'd1) >> 1);

  // count of the walked record, as it stands when the walk leaves WALK_WAIT
  always @(posedge core_clk) begin
    if (reset) begin
      walking <= 1'b0;
    end else if (walk_waiting && cluster_ready[walk_buffer]) begin
      walking <= 1'b1;
      record_codes <= walk_buffer ? cluster_codes_1 : cluster_codes_0;
      walks++;
    end
  end

  // the first few in full, the rest counted
  always @(posedge core_clk) begin
    if (!reset && do_fetch) begin
      fetches++;
      if (!walking || 8'(fetch_word) >= record_words) begin
        past_end++;
        if (past_end <= REPORTED && !walking)
          $error("code word %0d fetched before any walk", fetch_word);
        else if (past_end <= REPORTED)
          $error("code word %0d fetched in walk %0d, whose record has %0d codes in %0d words",
                 fetch_word, walks, record_codes, record_words);
      end
    end
  end

  // A run without a fetch has not tested the rule, so it fails
  final begin
    $display("strip fetch checker: %0d code word fetches in %0d walks, %0d past the record's words",
             fetches, walks, past_end);
    if (past_end > 0)
      $error("%0d code word fetches past the record's words", past_end);
    if (fetches == 0)
      $error("no code word fetch was checked");
  end
endmodule

bind strip_builder strip_fetch_checker fetch_checker (.walk_waiting(walk_state == WALK_WAIT), .*);
