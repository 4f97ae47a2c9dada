module engine_kill_check (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        seg_start,
  input logic        save_mode,
  input logic        running,
  input logic        w_go,
  input logic        w_accept,
  input logic        capture_valid,
  input logic        s1_valid,
  input logic        s2_valid,
  input logic        kill,
  input logic        w_issue,
  input logic [17:0] last_word,
  input logic [18:0] issue_word,
  input logic [18:0] issue_mark,
  input logic [18:0] capture_word
);

  logic        reset_seen = 1'b0;
  logic        mutant_kill;
  logic        mutant_issue;
  logic [18:0] issue_next;
  logic [18:0] mutant_issue_next;

  // FUNCTIONAL MODE
  always_comb
    assume (!scan_en);

  always_ff @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  // KILL WITH BOTH STAGES TAKEN AS FULL
  assign mutant_kill = save_mode & capture_valid & ~w_accept;
  assign mutant_issue = save_mode & running & ~mutant_kill & (issue_word <= {1'b0, last_word})
                        & ((issue_word != issue_mark) | w_go) & (~capture_valid | w_accept);

  assign issue_next = kill ? capture_word + 19'd1 : w_issue ? issue_word + 19'd1 : issue_word;
  assign mutant_issue_next = mutant_kill ? capture_word + 19'd1 : mutant_issue ? issue_word + 19'd1 : issue_word;

  // EVERY READER OF KILL
  // The issue word is the only reader that can see the difference, and only out of reset.
  always_comb begin
    assert (mutant_issue == w_issue);
    assert ((s1_valid & ~mutant_kill) == (s1_valid & ~kill));
    assert ((s2_valid & ~mutant_kill) == (s2_valid & ~kill));
    if (reset_seen && rst_n && !seg_start)
      assert (mutant_issue_next == issue_next);
  end

endmodule

bind stream_engine engine_kill_check u_kill_check (.*);
