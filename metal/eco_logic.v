// MOTION_OFF logic of the metal change, between nets tapped in the spare revision's netlist.
module eco_logic (
  input  wire        en,                // CTRL write enable of the shadow bits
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
  input  wire        rdata4_next_old,
  input  wire [12:0] med_next_old,      // med_vy[6:0], med_vx[5:0]
  output wire        shd_next,
  output wire        copy_next,
  output wire        rdata4_next,
  output wire [12:0] med_next
);

  assign shd_next = ~regs_reset & (en ? write_data_4 : shd_motion_off_q);
  assign copy_next = (hold & motion_off_q) | (load & shd_motion_off_q);
  assign rdata4_next = rdata4_next_old
                       | (ar_take & high_zero & araddr_2 & ~araddr_3 & ~araddr_4 & ~araddr_5 & shd_motion_off_q);
  assign med_next = med_next_old & ~{13{motion_off_q}};

endmodule
