// Round-robin order of the context store's grants, bound into the context store
module arbiter_order_check #(
  parameter int REQUESTERS = 11
) (
  input logic                  clk,
  input logic                  rst_n,
  input logic [REQUESTERS-1:0] pending,
  input logic [REQUESTERS-1:0] grant
);

  // The grant goes to the first captured request after the one granted last,
  // wrapping from the last requester to requester 0, where the search starts
  // after reset. Every cycle with a request pending grants exactly one.
  int last_granted = REQUESTERS - 1;

  function automatic int granted_index(logic [REQUESTERS-1:0] granted);
    for (int k = 0; k < REQUESTERS; k++)
      if (granted[k])
        return k;
    return -1;
  endfunction

  function automatic logic [REQUESTERS-1:0] next_grant(logic [REQUESTERS-1:0] requests, int last);
    int k;
    for (int step = 1; step <= REQUESTERS; step++) begin
      k = (last + step) % REQUESTERS;
      if (requests[k])
        return REQUESTERS'(1) << k;
    end
    return '0;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      last_granted <= REQUESTERS - 1;
    else if (grant != '0)
      last_granted <= granted_index(grant);
  end

  always @(negedge clk) begin
    logic [REQUESTERS-1:0] expected;
    if (rst_n === 1'b1) begin
      expected = next_grant(pending, last_granted);
      assert (grant === expected)
        else $error("context store: grant %b with requests %b, round-robin after requester %0d gives %b",
                    grant, pending, last_granted, expected);
    end
  end

endmodule

bind context_store arbiter_order_check #(.REQUESTERS(REQUESTERS)) u_arbiter_order_check (
  .clk     (clk),
  .rst_n   (rst_n),
  .pending (pending),
  .grant   (grant)
);
