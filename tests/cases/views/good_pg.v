module donkey_chk (clk,
    fault,
    hclk,
    hresetn,
    lead_ld_ready,
    rst_n,
    l2_credit,
    lead_ld_addr,
    lead_ld_valid,
    trail_lv_valid,
    trail_st_valid,
    VDD,
    VSS);
 input clk;
 output fault;
 input hclk;
 input hresetn;
 output lead_ld_ready;
 input rst_n;
 input [1:0] l2_credit;
 input [3:0] lead_ld_addr;
 input [1:0] lead_ld_valid;
 output [1:0] trail_lv_valid;
 input [1:0] trail_st_valid;
 inout VDD;
 inout VSS;

 wire fault_q;

 DFFHQNx1_ASAP7_75t_L fault_reg (.CLK(clk),
    .D(fault_q),
    .QN(fault));
endmodule
