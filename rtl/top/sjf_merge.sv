module sjf_merge
  import sjf_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // tags
  input  logic [TAG_W:0]                      tag_next,
  input  logic [LANES-1:0][SLICES*PORTS-1:0]  route,
  input  logic [5:0]                          route_same,
  input  logic [LANES-1:0][2*SLICES*PORTS-1:0] response_select,
  output logic [LANES:0]                      retired,
  output logic [TAG_W-1:0]                    pointer,

  // the same counts one cycle later, for dispatch
  output logic [LANES:0]                      retired_late,
  output logic [SLICES*PORTS-1:0][1:0]        take_late,

  // response receivers, numbered 2 * slice + port
  input  logic [SLICES*PORTS-1:0]             head_valid,
  input  logic [SLICES*PORTS-1:0]             second_valid,
  input  response_t [SLICES*PORTS-1:0]        even_word,
  input  response_t [SLICES*PORTS-1:0]        odd_word,
  input  logic [SLICES*PORTS-1:0]             odd_first,
  output logic [SLICES*PORTS-1:0][1:0]        take,

  // reorder buffer read
  output logic [3:0]                          rob_ren,
  output logic [3:0][4:0]                     rob_raddr,
  input  logic [3:0][45:0]                    rob_rdata,

  // output stage
  input  logic [1:0]                          output_count,
  output logic                                beat_valid,
  output logic [255:0]                        beat_data,
  output logic [3:0]                          beat_keep,

  output logic                                tag_error,
  output logic                                idle
);

  localparam int LINKS = SLICES * PORTS;

  logic [TAG_W:0] pointer_q;
  logic [TAG_W:0] visible_early_q;
  logic [TAG_W:0] visible_q;
  logic [LANES-1:0] slot_valid_q;
  logic [LANES-1:0] retire_q;
  response_t [LANES-1:0] response_q;
  logic [3:0] bank_q;
  logic [LANES-1:0] pair_q;
  logic pending_q;
  logic [LANES:0] retired_q;
  logic [LINKS-1:0][1:0] take_q;
  logic tag_error_q;

  logic [LANES-1:0][1:0] earlier;
  logic [LANES-1:0] ready;
  logic [LANES-1:0] go;
  logic room;
  response_t [LANES-1:0] response;
  logic [LANES-1:0] pair;
  logic [LANES-1:0][LANES-1:0] lane_slot;
  logic [LANES-1:0][8:0] entry_check;
  logic [LANES-1:0][3:0] lane_bank;
  logic [LANES-1:0] mismatch;

  // An entry is visible to the merge three cycles after dispatch, once its route has
  // been written and read ahead and its reorder-buffer word is written. The slot valid
  // bits are registered, picked by the late retire count.
  always_ff @(posedge clk) begin
    logic [TAG_W:0] visible;
    logic [LANES-1:0] valid;
    visible = visible_q - pointer_q;
    valid = '0;
    for (int count = 0; count <= LANES; count++) begin
      if (retired[count]) begin
        for (int slot = 0; slot < LANES; slot++)
          valid[slot] = valid[slot] | (visible > (TAG_W+1)'(slot + count));
      end
    end
    if (!rst_n) begin
      visible_early_q <= '0;
      visible_q <= '0;
      slot_valid_q <= '0;
    end else begin
      visible_early_q <= tag_next;
      visible_q <= visible_early_q;
      slot_valid_q <= valid;
    end
  end

  // the next responses of each port go to the oldest entries in tag order
  always_comb begin
    for (int slot = 0; slot < LANES; slot++) begin
      logic [LANES-1:0] same;
      same = '0;
      case (slot)
        1: same[0] = route_same[0];
        2: same[1:0] = {route_same[2], route_same[1]};
        3: same[2:0] = {route_same[5], route_same[4], route_same[3]};
        default: ;
      endcase
      earlier[slot] = '0;
      for (int older = 0; older < slot; older++)
        earlier[slot] = earlier[slot] + {1'b0, same[older]};
      case (earlier[slot])
        2'd0: ready[slot] = slot_valid_q[slot] & |(route[slot] & head_valid);
        2'd1: ready[slot] = slot_valid_q[slot] & |(route[slot] & second_valid);
        default: ready[slot] = 1'b0;
      endcase
    end
  end

  // one output beat may be forming and the stage holds up to three
  assign room = ~output_count[1] | (~output_count[0] & ~pending_q);

  always_comb begin
    logic chain;
    chain = room;
    for (int slot = 0; slot < LANES; slot++) begin
      chain = chain & ready[slot];
      go[slot] = chain;
    end
    retired[0] = ~go[0];
    for (int count = 1; count < LANES; count++)
      retired[count] = go[count-1] & ~go[count];
    retired[LANES] = go[LANES-1];
  end

  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      take[link] = '0;
      for (int slot = 0; slot < LANES; slot++)
        take[link] = take[link] + {1'b0, go[slot] & route[slot][link]};
    end
  end

  // The response of each slot, through the registered one-hot selects. A link's head and
  // second lie in its even and odd words, in the order that its registered flag gives, so the
  // flag turns each select towards a word before the wide selection.
  always_comb begin
    for (int slot = 0; slot < LANES; slot++) begin
      response[slot] = '0;
      for (int link = 0; link < LINKS; link++) begin
        logic even_select;
        logic odd_select;
        even_select = odd_first[link] ? response_select[slot][2*link+1] : response_select[slot][2*link];
        odd_select = odd_first[link] ? response_select[slot][2*link] : response_select[slot][2*link+1];
        if (even_select)
          response[slot] = response[slot] | even_word[link];
        if (odd_select)
          response[slot] = response[slot] | odd_word[link];
      end
      pair[slot] = go[slot] & response[slot].hit & (response[slot].kind == KIND_PROBE);
    end
  end

  always_ff @(posedge clk) begin
    logic [TAG_W:0] pointer;
    pointer = '0;
    for (int count = 0; count <= LANES; count++) begin
      if (retired[count])
        pointer = pointer | (pointer_q + (TAG_W+1)'(count));
    end
    if (!rst_n) begin
      pointer_q <= '0;
      retire_q <= '0;
      retired_q <= 5'd1;
      take_q <= '0;
    end else begin
      pointer_q <= pointer;
      retire_q <= go;
      retired_q <= retired;
      take_q <= take;
    end
  end

  // only the pair flags are kept at the retire edge, and the packing waits for the
  // read words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_q <= '0;
      pending_q <= 1'b0;
    end else begin
      pair_q <= pair;
      pending_q <= pair != '0;
    end
    bank_q <= 4'd1 << pointer_q[1:0];
    response_q <= response;
  end

  // reorder buffer read of the four oldest entries, one in each bank
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [1:0] offset;
      offset = 2'(bank) - pointer_q[1:0];
      rob_ren[bank] = slot_valid_q[offset];
      rob_raddr[bank] = pointer_q[TAG_W-1:2] + 5'(2'(bank) < pointer_q[1:0]);
    end
  end

  // output beat, one cycle after the retirement, packed from lane 0
  always_comb begin
    logic [2:0] filled;
    lane_slot = '0;
    filled = '0;
    for (int slot = 0; slot < LANES; slot++) begin
      for (int lane = 0; lane <= slot; lane++) begin
        if (pair_q[slot] && filled == 3'(lane))
          lane_slot[lane][slot] = 1'b1;
      end
      filled = filled + {2'd0, pair_q[slot]};
    end
    for (int lane = 0; lane < LANES; lane++)
      beat_keep[lane] = filled > 3'(lane);
  end

  // The probe row of a lane is read straight from the bank that holds its slot's entry.
  always_comb begin
    for (int slot = 0; slot < LANES; slot++) begin
      entry_check[slot] = '0;
      for (int bank = 0; bank < 4; bank++) begin
        if (bank_q[bank])
          entry_check[slot] = entry_check[slot] | rob_rdata[(bank + slot) % 4][40:32];
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      logic [31:0] build_row;
      logic [31:0] probe_row;
      build_row = '0;
      probe_row = '0;
      for (int bank = 0; bank < 4; bank++) begin
        lane_bank[lane][bank] = 1'b0;
        for (int slot = 0; slot < LANES; slot++)
          lane_bank[lane][bank] = lane_bank[lane][bank] | (lane_slot[lane][slot] & bank_q[(bank - slot + 4) % 4]);
        if (lane_bank[lane][bank])
          probe_row = probe_row | rob_rdata[bank][31:0];
      end
      for (int slot = 0; slot < LANES; slot++) begin
        if (lane_slot[lane][slot])
          build_row = build_row | response_q[slot].build_row;
      end
      beat_data[64*lane +: 64] = {build_row, probe_row};
    end
  end

  assign beat_valid = pending_q;

  // every retired response is checked against its entry
  always_comb begin
    for (int slot = 0; slot < LANES; slot++) begin
      mismatch[slot] = retire_q[slot] & ((entry_check[slot][8:2] != response_q[slot].tag) | (entry_check[slot][1:0] != response_q[slot].kind));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      tag_error_q <= 1'b0;
    else if (|mismatch)
      tag_error_q <= 1'b1;
  end

  assign pointer = pointer_q[TAG_W-1:0];
  assign tag_error = tag_error_q;
  assign retired_late = retired_q;
  assign take_late = take_q;
  assign idle = retire_q == '0;

  always @(posedge clk) begin
    if (rst_n) begin
      a_tag_match: assert (mismatch == '0)
        else $error("response tag or kind differs from its reorder-buffer entry");
    end
  end

endmodule
