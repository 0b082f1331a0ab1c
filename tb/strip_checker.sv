// SCHEDULE POSITION
// The sequencer forms a request at phase c and issues it in the next cycle,
// so the issue_* outputs describe the request on its outputs in this cycle.
module slot_tracker (
  input  logic       clk,
  input  logic       frame_start,
  input  logic       slot_run,
  input  logic [8:0] phase,
  output int         frame,          // frame starts seen, 0 before the first
  output logic       issue_run,
  output int         issue_phase,
  output int         issue_slot,     // slot number in its frame
  output int         issue_frame     // frame in which that slot began
);

  int  slots_begun = 0;
  bit  slot_begins;

  initial begin
    frame = 0;
    issue_run = 1'b0;
    issue_phase = 0;
    issue_slot = 0;
    issue_frame = 0;
  end

  assign slot_begins = slot_run && phase == 9'd0;

  always @(posedge clk) begin
    if (frame_start) begin
      frame <= frame + 1;
      slots_begun <= 0;
    end else if (slot_begins) begin
      slots_begun <= slots_begun + 1;
    end
    issue_run <= slot_run;
    issue_phase <= int'(phase);
    if (slot_begins) begin
      issue_slot <= slots_begun;
      issue_frame <= frame;
    end
  end

endmodule

// Rows are clamped to the frame at the top and bottom edges
function automatic int clamp_row(int y, int n);
  return (y < 0) ? 0 : (y > n - 1) ? n - 1 : y;
endfunction

function automatic string found_text(int frame, int row);
  return (frame == 0) ? "no row written" : $sformatf("row %0d of frame %0d", row, frame);
endfunction

// PRIOR STRIP
module prior_slot_checker (
  input logic        clk,
  input logic        rst_n,
  input logic        test_mode,
  input logic        prior_tvalid,
  input logic        prior_tready,
  input logic        prior_tuser,
  input logic        frame_start,
  input logic        frame_active,
  input logic [9:0]  frame_rows,
  input logic        bypass,
  input logic        rd_valid,
  input logic [3:0]  rd_col,
  input logic [3:0]  cmd_en,
  input logic        cmd_we,
  input logic [7:0]  cmd_addr,
  input logic [7:0]  read_enable,      // port 1 of bank b
  input logic [63:0] read_address,     // bank b in bits 8b+7:8b
  input logic        slot_run,
  input logic [8:0]  phase,
  input logic [6:0]  med_vy
);

  localparam int SLOTS = 44;
  localparam int ROW_WORDS = 176;

  typedef struct {
    int frame;
    int index;
  } beat_t;

  int   frame;
  logic issue_run;
  int   issue_phase;
  int   issue_slot;
  int   issue_frame;

  slot_tracker u_tracker (
    .clk         (clk),
    .frame_start (frame_start),
    .slot_run    (slot_run),
    .phase       (phase),
    .frame       (frame),
    .issue_run   (issue_run),
    .issue_phase (issue_phase),
    .issue_slot  (issue_slot),
    .issue_frame (issue_frame)
  );

  // SLOT CONTENTS
  // Frame and row last written at each bank and address, frame 0 for none
  int    written_frame [8][256];
  int    written_row [8][256];
  beat_t beats [$];                    // accepted, not yet on the pins
  bit    seeking = 1'b0;
  bit    running = 1'b0;
  int    beat_count = 0;

  // READ ON THE PINS
  bit armed = 1'b0;                    // the first reset has been seen
  int reads_checked = 0;
  int words_checked = 0;
  bit read_due = 1'b0;
  bit read_warp;
  int read_tile;
  int read_step;                       // offset a and kernel row q, or warp read t
  int read_col;
  int read_row;
  int read_frame;

  initial begin
    foreach (written_frame[b, a]) begin
      written_frame[b][a] = 0;
      written_row[b][a] = -1;
    end
  end

  function automatic string read_text();
    return read_warp ? $sformatf("warp tile %0d read %0d", read_tile, read_step)
                     : $sformatf("SAD tile %0d offset %0d kernel row %0d", read_tile, read_step / 16, read_step % 16);
  endfunction

  always @(posedge clk) begin
    int    n;
    int    first_word;
    int    word;
    int    address;
    int    tile_limit;
    beat_t beat;

    n = int'(frame_rows);

    // Port 1 reads issued in the previous cycle. Only the words that the
    // window keeps are checked, because the rotator replaces the wrapped
    // words at j = 0 and j = 15 by edge replication.
    if (armed && read_due && !test_mode) begin
      reads_checked++;
      first_word = 2 * read_col - 2;
      for (int b = 0; b < 8; b++) begin
        word = first_word + ((b - first_word) & 7);
        if (word < 0 || word > 31 || word > first_word + 5) continue;
        address = int'(read_address[8 * b +: 8]);
        words_checked++;
        if (!read_enable[b]) begin
          $error("prior bank %0d, %s: no read on port 1", b, read_text());
        end else if (address % 4 != word / 8) begin
          $error("prior slot %0d bank %0d, %s: address %0d reads word %0d, expected word %0d",
                 address / 4, b, read_text(), address, 8 * (address % 4) + b, word);
        end else if (written_frame[b][address] != read_frame || written_row[b][address] != read_row) begin
          $error("prior slot %0d bank %0d, %s: expected row %0d of frame %0d (slot %0d), found %s",
                 address / 4, b, read_text(), read_row, read_frame, read_row % SLOTS,
                 found_text(written_frame[b][address], written_row[b][address]));
        end
      end
    end

    // Prior beats on the port-0 pins, taken in order of acceptance
    if (armed && cmd_we && cmd_en != 4'd0 && !test_mode && cmd_addr < 8'(ROW_WORDS)) begin
      if (beats.size() == 0) begin
        $error("prior write at address %0d with no beat accepted", cmd_addr);
      end else begin
        beat = beats.pop_front();
        if (int'(cmd_addr) != 4 * ((beat.index / 16) % SLOTS) + (beat.index % 16) / 4
            || cmd_en != 4'(1 << (beat.index % 4)))
          $error("prior beat %0d of row %0d of frame %0d written at address %0d to pairs %b",
                 beat.index % 16, beat.index / 16, beat.frame, cmd_addr, cmd_en);
        for (int p = 0; p < 4; p++) begin
          if (cmd_en[p]) begin
            for (int b = 2 * p; b < 2 * p + 2; b++) begin
              written_frame[b][cmd_addr] = beat.frame;
              written_row[b][cmd_addr] = beat.index / 16;
            end
          end
        end
      end
    end

    // Expected row of the read on the sequencer outputs. BYPASS frames read
    // the prior strip but use nothing from it.
    read_due = 1'b0;
    if (armed && rst_n && rd_valid && !bypass) begin
      tile_limit = 16 * (n / 8);
      read_warp = issue_phase >= 272;
      read_frame = issue_frame;
      if (read_warp) begin
        read_tile = issue_slot - 18;
        read_step = issue_phase - 272;
        read_row = clamp_row(8 * (read_tile / 16) + ($signed(med_vy) >>> 2) + read_step, n);
      end else begin
        read_tile = issue_slot;
        read_step = issue_phase;
        read_row = clamp_row(8 * (read_tile / 16) - 4 + read_step % 16 + read_step / 16 - 8, n);
      end
      read_col = read_tile % 16;
      if (!issue_run || read_tile < 0 || read_tile >= tile_limit || read_step > 8 && read_warp)
        $error("prior read at phase %0d of slot %0d, which has no such read", issue_phase, issue_slot);
      else if (int'(rd_col) != read_col)
        $error("prior read at column %0d for tile %0d", rd_col, read_tile);
      else
        read_due = 1'b1;
    end

    // Stream intake, as the strip counts it
    if (!rst_n) begin
      beats.delete();
      seeking = 1'b0;
      running = 1'b0;
    end else if (frame_start) begin
      seeking = 1'b1;
      running = 1'b0;
      beat_count = 0;
    end else if (!frame_active) begin
      seeking = 1'b0;
      running = 1'b0;
    end else if (prior_tvalid && prior_tready && (running || (seeking && prior_tuser))) begin
      beats.push_back('{frame: frame, index: beat_count});
      beat_count++;
      seeking = 1'b0;
      running = 1'b1;
    end
    if (rst_n !== 1'b1) armed = 1'b1;
  end

  final $display("SLOT CHECK prior strip: %0d reads, %0d words checked", reads_checked, words_checked);

endmodule

// CURRENT STRIP
module cur_slot_checker (
  input logic            clk,
  input logic            rst_n,
  input logic            test_mode,
  input logic            cur_tvalid,
  input logic            cur_tready,
  input logic            cur_tuser,
  input logic            frame_start,
  input logic            frame_active,
  input logic [9:0]      frame_rows,
  input logic            krd_valid,
  input logic [3:0]      krd_col,
  input logic            brd_valid,
  input logic [3:0]      brd_col,
  input logic            p0_en,
  input logic            p0_we,
  input logic [1:0][8:0] p0_addr,
  input logic            p1_en,
  input logic [8:0]      p1_addr,
  input logic            slot_run,
  input logic [8:0]      phase
);

  localparam int SLOTS = 28;

  typedef struct {
    int frame;
    int index;
  } beat_t;

  int   frame;
  logic issue_run;
  int   issue_phase;
  int   issue_slot;
  int   issue_frame;

  slot_tracker u_tracker (
    .clk         (clk),
    .frame_start (frame_start),
    .slot_run    (slot_run),
    .phase       (phase),
    .frame       (frame),
    .issue_run   (issue_run),
    .issue_phase (issue_phase),
    .issue_slot  (issue_slot),
    .issue_frame (issue_frame)
  );

  // SLOT CONTENTS
  int    written_frame [2][512];
  int    written_row [2][512];
  beat_t beats [$];
  bit    seeking = 1'b0;
  bit    running = 1'b0;
  int    beat_count = 0;

  // READ ON THE PINS
  bit armed = 1'b0;
  int reads_checked = 0;
  int words_checked = 0;
  bit read_due = 1'b0;
  bit read_blend;
  int read_tile;
  int read_step;                       // kernel row q, or blend row u
  int read_col;
  int read_row;
  int read_frame;

  initial begin
    foreach (written_frame[b, a]) begin
      written_frame[b][a] = 0;
      written_row[b][a] = -1;
    end
  end

  function automatic string read_text();
    return read_blend ? $sformatf("blend tile %0d row %0d", read_tile, read_step)
                      : $sformatf("kernel tile %0d row %0d", read_tile, read_step);
  endfunction

  // One word of a read: bank, pin address and the column group it must hold
  function automatic void check_word(int bank, int address, int group);
    words_checked++;
    if (address % 16 != group)
      $error("current slot %0d bank %0d, %s: address %0d reads beat %0d, expected beat %0d",
             address / 16, bank, read_text(), address, address % 16, group);
    else if (written_frame[bank][address] != read_frame || written_row[bank][address] != read_row)
      $error("current slot %0d bank %0d, %s: expected row %0d of frame %0d (slot %0d), found %s",
             address / 16, bank, read_text(), read_row, read_frame, read_row % SLOTS,
             found_text(written_frame[bank][address], written_row[bank][address]));
  endfunction

  always @(posedge clk) begin
    int    n;
    int    tile_limit;
    beat_t beat;

    n = int'(frame_rows);

    // Reads issued in the previous cycle. A kernel read takes the outer
    // words on port 0, and at j = 0 and j = 15 the wrapped one is replaced.
    if (armed && read_due && !test_mode) begin
      reads_checked++;
      if (!p1_en) begin
        $error("current strip, %s: no read on port 1", read_text());
      end else begin
        check_word(0, int'(p1_addr), read_col);
        check_word(1, int'(p1_addr), read_col);
      end
      if (!read_blend) begin
        if (!p0_en || p0_we) begin
          $error("current strip, %s: no read on port 0", read_text());
        end else begin
          if (read_col != 15) check_word(0, int'(p0_addr[0]), read_col + 1);
          if (read_col != 0) check_word(1, int'(p0_addr[1]), read_col - 1);
        end
      end
    end

    // Current beats on the port-0 pins
    if (armed && p0_en && p0_we && !test_mode) begin
      if (beats.size() == 0) begin
        $error("current write at address %0d with no beat accepted", p0_addr[0]);
      end else begin
        beat = beats.pop_front();
        if (int'(p0_addr[0]) != 16 * ((beat.index / 16) % SLOTS) + beat.index % 16 || p0_addr[1] != p0_addr[0])
          $error("current beat %0d of row %0d of frame %0d written at addresses %0d and %0d",
                 beat.index % 16, beat.index / 16, beat.frame, p0_addr[0], p0_addr[1]);
        for (int b = 0; b < 2; b++) begin
          written_frame[b][p0_addr[b]] = beat.frame;
          written_row[b][p0_addr[b]] = beat.index / 16;
        end
      end
    end

    // Expected row of the read on the sequencer outputs
    read_due = 1'b0;
    if (armed && rst_n && (krd_valid || brd_valid)) begin
      tile_limit = 16 * (n / 8);
      read_blend = brd_valid;
      read_frame = issue_frame;
      if (read_blend) begin
        read_tile = issue_slot - 18;
        read_step = issue_phase - 273;
        read_row = 8 * (read_tile / 16) + read_step;
        read_col = read_tile % 16;
      end else begin
        read_tile = issue_slot;
        read_step = issue_phase % 16;
        read_row = clamp_row(8 * (read_tile / 16) - 4 + read_step, n);
        read_col = read_tile % 16;
      end
      if (!issue_run || read_tile < 0 || read_tile >= tile_limit || read_step < 0 ||
          (read_blend ? read_step > 7 : issue_phase >= 272) || krd_valid && brd_valid)
        $error("current read at phase %0d of slot %0d, which has no such read", issue_phase, issue_slot);
      else if (int'(read_blend ? brd_col : krd_col) != read_col)
        $error("current read at column %0d for tile %0d", read_blend ? brd_col : krd_col, read_tile);
      else
        read_due = 1'b1;
    end

    // Stream intake
    if (!rst_n) begin
      beats.delete();
      seeking = 1'b0;
      running = 1'b0;
    end else if (frame_start) begin
      seeking = 1'b1;
      running = 1'b0;
      beat_count = 0;
    end else if (!frame_active) begin
      seeking = 1'b0;
      running = 1'b0;
    end else if (cur_tvalid && cur_tready && (running || (seeking && cur_tuser))) begin
      beats.push_back('{frame: frame, index: beat_count});
      beat_count++;
      seeking = 1'b0;
      running = 1'b1;
    end
    if (rst_n !== 1'b1) armed = 1'b1;
  end

  final $display("SLOT CHECK current strip: %0d reads, %0d words checked", reads_checked, words_checked);

endmodule

// BINDING
// The sequencer is reached by an upward name from each strip. A netlist
// without the strips leaves both binds without a target.
bind prior_strip prior_slot_checker u_slot_checker (
  .read_enable  ({bank[7].rd_en, bank[6].rd_en, bank[5].rd_en, bank[4].rd_en,
                  bank[3].rd_en, bank[2].rd_en, bank[1].rd_en, bank[0].rd_en}),
  .read_address ({bank[7].rd_addr, bank[6].rd_addr, bank[5].rd_addr, bank[4].rd_addr,
                  bank[3].rd_addr, bank[2].rd_addr, bank[1].rd_addr, bank[0].rd_addr}),
  .slot_run     (u_sequencer.slot_run),
  .phase        (u_sequencer.phase),
  .med_vy       (u_sequencer.med_vy),
  .*
);

bind cur_strip cur_slot_checker u_slot_checker (
  .slot_run (u_sequencer.slot_run),
  .phase    (u_sequencer.phase),
  .*
);
