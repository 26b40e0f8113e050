// Verdict of the shift once every chain is through
`timescale 1ns/10ps
module scan_verdict #(
  parameter int  CHAINS = 1,
  parameter int  SHIFTS = 2,
  parameter real PERIOD = 10.0
) (
  input bit [CHAINS-1:0] done,
  input bit [CHAINS-1:0] passed
);

  initial begin
    int passing;
    passing = 0;
    #(PERIOD * (SHIFTS + 2));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!done[chain])
        $display("scan_shift: chain %0d FAIL did not finish", chain);
      passing += passed[chain];
    end
    $display("scan_shift: simulation %s, %0d of %0d chains pass, %0d shifts",
             passing == CHAINS ? "PASS" : "FAIL", passing, CHAINS, SHIFTS);
    if (passing != CHAINS)
      $error("scan_shift: %0d chains fail", CHAINS - passing);
    $finish;
  end

endmodule
