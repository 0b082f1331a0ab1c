// MOTION_OFF logic of the metal change, between nets tapped in the spare revision's netlist.
module eco_logic (
  input  wire        en,                // CTRL write enable of the shadow bits
  input  wire        en_n,
  input  wire        regs_reset,        // register file reset, active high
  input  wire        write_data_4,
  input  wire        shd_motion_off_q,
  input  wire        hold,              // core copy keeps its value
  input  wire        load,              // core copy takes the shadow value
  input  wire        motion_off_q,
  input  wire        araddr_2,          // read address bits 5:2
  input  wire        araddr_3,
  input  wire        araddr_4,
  input  wire        araddr_5,
  input  wire        high_zero,         // read index bits 9:4 are zero
  input  wire        ar_take,
  input  wire        chain_rdata4,      // scan input of s_axil_rdata[4]
  input  wire        scan_en,
  input  wire [12:0] chain_old,         // scan inputs of med_vy[6:0], med_vx[5:0]
  output wire        shd_next,
  output wire        copy_next,
  output wire        rdata4_scd,
  output wire        rdata4_sce,
  output wire [12:0] med_scd,
  output wire        med_sce_vx,        // scan enables of med_vx[5:0]
  output wire        med_sce_vy         // scan enables of med_vy[6:0]
);

  assign shd_next = ~regs_reset & ((en & write_data_4) | (en_n & shd_motion_off_q));
  assign copy_next = (hold & motion_off_q) | (load & shd_motion_off_q);
  // A read of CTRL loads a 1 into rdata[4] through its scan mux while MOTION_OFF is set, where CTRL gave 0
  assign rdata4_sce = scan_en | (ar_take & high_zero & araddr_2 & ~araddr_3 & ~araddr_4 & ~araddr_5 & shd_motion_off_q);
  assign rdata4_scd = chain_rdata4 | ~scan_en;

  // The median flops load their scan input while motion_off is 1, which scan_en holds at 0 outside shift. The
  // two groups of flops stand 150 um apart, so each gets a gate of its own.
  assign med_scd = chain_old & {13{scan_en}};
  sky130_fd_sc_hd__or2_2 u_sce_vx (.A(scan_en), .B(motion_off_q), .X(med_sce_vx));
  sky130_fd_sc_hd__or2_2 u_sce_vy (.A(scan_en), .B(motion_off_q), .X(med_sce_vy));

endmodule
