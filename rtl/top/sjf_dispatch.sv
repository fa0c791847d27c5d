module sjf_dispatch
  import sjf_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  // window
  input  logic [LANES-1:0]                       position_valid,
  input  logic [LANES-1:0][1:0]                  position_kind,
  input  logic [LANES-1:0][1:0]                  position_slice,
  input  logic [5:0]                             position_same,
  input  logic [SLICES-1:0][LANES-1:0]           position_first,
  input  logic [SLICES-1:0][LANES-1:0]           position_second,
  input  logic [LANES-1:0]                       position_probe,
  input  logic [LANES-1:0]                       position_insert,
  input  logic [LANES-1:0]                       position_like_first,
  input  logic [LANES-1:0][31:0]                 position_key,
  input  logic [LANES-1:0][31:0]                 position_row,
  input  logic [LANES-1:0][LINK_HASH_W-1:0]      position_hash,
  output logic [LANES-1:0]                       dispatched,

  // clears asked for by test control
  input  logic                                   clear_request,
  output logic                                   clear_issued,

  // request links
  input  logic [SLICES-1:0][PORTS-1:0]           req_ready,
  output logic [SLICES-1:0][PORTS-1:0]           req_valid,
  output request_t [SLICES-1:0][PORTS-1:0]       req_data,

  // retirement
  input  logic [LANES:0]                         retired,
  input  logic [SLICES-1:0][PORTS-1:0][1:0]      retire_count,

  // reorder buffer write, one bank per tag[1:0]
  output logic [3:0]                             rob_wen,
  output logic [3:0][4:0]                        rob_waddr,
  output logic [3:0][45:0]                       rob_wdata,
  output logic [3:0][1:0]                        rob_wslice,
  output logic [3:0]                             rob_wport,

  output logic [TAG_W:0]                         tag_next,
  output logic                                   rob_empty,
  output logic                                   idle
);

  // sampled link state
  logic [SLICES-1:0][PORTS-1:0] ready_q;
  logic [SLICES-1:0][8:0] difference_q;
  logic [SLICES-1:0] prefer_q;
  logic [TAG_W:0] tag_next_q;
  logic [TAG_W:0] outstanding_q;
  logic rob_empty_q;
  logic [LANES-1:0] tag_room_q;
  logic [1:0] inflight_kind_q;

  // dispatch registers
  logic [SLICES-1:0][PORTS-1:0] valid_q;
  logic [SLICES-1:0][PORTS-1:0][TAG_W-1:0] tag_q;
  logic [SLICES-1:0][PORTS-1:0][31:0] key_q;
  logic [SLICES-1:0][PORTS-1:0][LINK_HASH_W-1:0] hash_q;
  logic [SLICES-1:0][1:0] kind_q;
  logic [SLICES-1:0][31:0] row_q;

  // reorder buffer write register
  logic [3:0] wen_q;
  logic [3:0][4:0] waddr_q;
  logic [3:0][1:0] wkind_q;
  logic [3:0][31:0] wrow_q;
  logic [3:0][1:0] wslice_q;
  logic [3:0] wport_q;

  logic [LANES-1:0][TAG_W-1:0] tag_plus;
  logic [LANES:0] sent;
  logic probe_round;
  logic [SLICES-1:0] first_port;
  logic [SLICES-1:0] first_ok;
  logic [SLICES-1:0] second_ok;
  logic [SLICES-1:0] go_first;
  logic [SLICES-1:0] go_second;
  logic [LANES-1:0] port;
  logic [LANES-1:0] port_ok;
  logic [LANES-1:0][1:0] earlier;
  logic [LANES-1:0] can;
  logic [LANES-1:0] go;
  logic clear_item;
  logic clear_go;
  logic [SLICES-1:0][PORTS-1:0] load;

  // tags
  assign rob_empty = rob_empty_q;

  always_comb begin
    for (int position = 0; position < LANES; position++)
      tag_plus[position] = tag_next_q[TAG_W-1:0] + TAG_W'(position);
  end

  // kind of this cycle's requests: that of the requests in flight, or of the first key
  // once the reorder buffer is empty
  assign probe_round = rob_empty_q ? position_probe[0] : (inflight_kind_q == KIND_PROBE);

  // The first probe of a slice in a cycle takes the port with fewer outstanding
  // requests, or the other one if that is not ready, and a second probe of the slice
  // takes the other port. The choice depends on registered per-slice state alone.
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      first_port[slice] = probe_round & (prefer_q[slice] ? ready_q[slice][1] : ~ready_q[slice][0]);
      first_ok[slice] = ready_q[slice][0] | (probe_round & ready_q[slice][1]);
      second_ok[slice] = probe_round & (first_port[slice] ? ready_q[slice][0] : ready_q[slice][1]);
    end
  end

  // a slice whose ports are both taken this cycle stops the window
  always_comb begin
    for (int position = 0; position < LANES; position++) begin
      logic [LANES-1:0] same;
      logic [SLICES-1:0] slice_hot;
      logic kind_ok;
      same = '0;
      case (position)
        1: same[0] = position_same[0];
        2: same[1:0] = {position_same[2], position_same[1]};
        3: same[2:0] = {position_same[5], position_same[4], position_same[3]};
        default: ;
      endcase
      earlier[position] = '0;
      for (int older = 0; older < position; older++)
        earlier[position] = earlier[position] + {1'b0, same[older]};
      slice_hot = SLICES'(1) << position_slice[position];
      port[position] = |(slice_hot & (earlier[position] == 2'd0 ? first_port : ~first_port));
      case (earlier[position])
        2'd0: port_ok[position] = |(slice_hot & first_ok);
        2'd1: port_ok[position] = |(slice_hot & second_ok);
        default: port_ok[position] = 1'b0;
      endcase
      kind_ok = rob_empty_q ? position_like_first[position]
                            : ((position_probe[position] & (inflight_kind_q == KIND_PROBE))
                             | (position_insert[position] & (inflight_kind_q == KIND_INSERT)));
      can[position] = position_valid[position] & kind_ok & tag_room_q[position] & port_ok[position] & ~clear_request;
    end
  end

  always_comb begin
    logic chain;
    chain = 1'b1;
    for (int position = 0; position < LANES; position++) begin
      chain = chain & can[position];
      go[position] = chain;
    end
  end

  // a clear goes to port 0 of every slice at once, on an empty reorder buffer
  assign clear_item = position_valid[0] & (position_kind[0] == KIND_CLEAR);
  assign clear_go = (clear_request | clear_item) & rob_empty_q & ready_q[0][0] & ready_q[1][0] & ready_q[2][0] & ready_q[3][0];
  assign clear_issued = clear_go & clear_request;
  assign dispatched = go | {3'b000, clear_go & ~clear_request};

  // number of requests sent, one-hot; a clear sends one to every slice
  always_comb begin
    sent[0] = ~go[0] & ~clear_go;
    for (int count = 1; count < LANES; count++)
      sent[count] = go[count-1] & ~go[count];
    sent[LANES] = go[LANES-1] | clear_go;
  end

  // the first and second position of each slice, and whether each goes
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      go_first[slice] = |(position_first[slice] & go);
      go_second[slice] = |(position_second[slice] & go);
      load[slice][0] = clear_go | (first_port[slice] ? go_second[slice] : go_first[slice]);
      load[slice][1] = first_port[slice] ? go_first[slice] : go_second[slice];
    end
  end

  // dispatch registers, which are the link senders' output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
      valid_q <= '0;
    end else begin
      ready_q <= req_ready;
      valid_q <= load;
    end
  end

  // Each link's request comes from one window position, or from none. The one-hot position of
  // each link is formed from registered state alone (the window's first and second positions
  // of the slice, the port choice and the clear), so the wide data see one select each.
  logic [SLICES-1:0][PORTS-1:0][LANES-1:0] pick;
  logic [SLICES-1:0][LANES-1:0] tag_pick;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      pick[slice][0] = clear_go ? '0
                     : (first_port[slice] ? position_second[slice] : position_first[slice]);
      pick[slice][1] = first_port[slice] ? position_first[slice] : position_second[slice];
      // a clear sends slice s the tag of position s
      tag_pick[slice] = clear_go ? LANES'(1) << slice : pick[slice][0];
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int link = 0; link < PORTS; link++) begin
        logic [LANES-1:0] select;
        logic [TAG_W-1:0] tag;
        logic [31:0] key;
        logic [LINK_HASH_W-1:0] hash;
        logic [1:0] kind;
        logic [31:0] row;
        select = pick[slice][link];
        tag = '0;
        key = '0;
        hash = '0;
        kind = '0;
        row = '0;
        for (int position = 0; position < LANES; position++) begin
          if ((link == 0) ? tag_pick[slice][position] : select[position])
            tag = tag | tag_plus[position];
          if (select[position]) begin
            key = key | position_key[position];
            hash = hash | position_hash[position];
            kind = kind | position_kind[position];
          end
          if (select[position] && position_insert[position])
            row = row | position_row[position];
        end
        tag_q[slice][link] <= tag;
        key_q[slice][link] <= key;
        hash_q[slice][link] <= hash;
        if (link == 0) begin
          kind_q[slice] <= clear_go ? KIND_CLEAR : kind;
          row_q[slice] <= row;
        end
      end
    end
  end

  // port 1 carries probes alone
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int link = 0; link < PORTS; link++) begin
        req_data[slice][link].tag = tag_q[slice][link];
        req_data[slice][link].key = key_q[slice][link];
        req_data[slice][link].hash = hash_q[slice][link];
        req_data[slice][link].kind = (link == 0) ? kind_q[slice] : KIND_PROBE;
        req_data[slice][link].row = (link == 0) ? row_q[slice] : '0;
      end
    end
  end

  assign req_valid = valid_q;

  // reorder buffer write register; bank b takes the request whose tag ends in b
  always_ff @(posedge clk) begin
    if (!rst_n)
      wen_q <= '0;
    else begin
      for (int bank = 0; bank < 4; bank++)
        wen_q[bank] <= clear_go | go[2'(bank) - tag_next_q[1:0]];
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [1:0] offset;
      offset = 2'(bank) - tag_next_q[1:0];
      waddr_q[bank] <= tag_plus[offset][TAG_W-1:2];
      wkind_q[bank] <= clear_go ? KIND_CLEAR : position_kind[offset];
      wrow_q[bank] <= clear_go ? '0 : position_row[offset];
      wslice_q[bank] <= clear_go ? offset : position_slice[offset];
      wport_q[bank] <= clear_go ? 1'b0 : port[offset];
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      rob_wen[bank] = wen_q[bank];
      rob_waddr[bank] = waddr_q[bank];
      rob_wdata[bank] = {5'd0, waddr_q[bank], 2'(bank), wkind_q[bank], wrow_q[bank]};
      rob_wslice[bank] = wslice_q[bank];
      rob_wport[bank] = wport_q[bank];
    end
  end

  // Tag pointer and occupancy. Retirements arrive registered, so they are subtracted
  // early, and the late one-hot count of requests sent only picks one of five sums.
  always_ff @(posedge clk) begin
    logic [TAG_W:0] tag;
    logic [TAG_W:0] occupancy;
    logic empty;
    logic [LANES-1:0] room;
    logic [TAG_W:0] remaining;
    remaining = '0;
    for (int count = 0; count <= LANES; count++) begin
      if (retired[count])
        remaining = remaining | (outstanding_q - (TAG_W+1)'(count));
    end
    tag = '0;
    occupancy = '0;
    empty = 1'b0;
    room = '0;
    for (int count = 0; count <= LANES; count++) begin
      logic [TAG_W:0] sum;
      sum = remaining + (TAG_W+1)'(count);
      if (sent[count]) begin
        tag = tag | (tag_next_q + (TAG_W+1)'(count));
        occupancy = occupancy | sum;
        empty = empty | (sum == '0);
        for (int position = 0; position < LANES; position++)
          room[position] = room[position] | (sum < (TAG_W+1)'(ROB_ENTRIES - position));
      end
    end
    if (!rst_n) begin
      tag_next_q <= '0;
      outstanding_q <= '0;
      rob_empty_q <= 1'b1;
      tag_room_q <= '1;
      inflight_kind_q <= KIND_PROBE;
    end else begin
      tag_next_q <= tag;
      outstanding_q <= occupancy;
      rob_empty_q <= empty;
      tag_room_q <= room;
      if (clear_go)
        inflight_kind_q <= KIND_CLEAR;
      else if (go[0])
        inflight_kind_q <= position_kind[0];
    end
  end

  // Port preference from the difference of outstanding requests on the two ports of a
  // slice. Retirements arrive registered and are added first, and this cycle's requests
  // only pick among three prepared sums.
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      logic [8:0] base;
      logic [2:0][8:0] candidate;
      logic [2:0] positive;
      base = difference_q[slice] - 9'(retire_count[slice][0]) + 9'(retire_count[slice][1]);
      for (int step = 0; step < 3; step++) begin
        candidate[step] = base + 9'(step - 1);
        positive[step] = $signed(candidate[step]) > 9'sd0;
      end
      if (!rst_n) begin
        difference_q[slice] <= '0;
        prefer_q[slice] <= 1'b0;
      end else if (load[slice][0] && !load[slice][1]) begin
        difference_q[slice] <= candidate[2];
        prefer_q[slice] <= positive[2];
      end else if (load[slice][1] && !load[slice][0]) begin
        difference_q[slice] <= candidate[0];
        prefer_q[slice] <= positive[0];
      end else begin
        difference_q[slice] <= candidate[1];
        prefer_q[slice] <= positive[1];
      end
    end
  end

  assign tag_next = tag_next_q;
  assign idle = (valid_q == '0) & (wen_q == '0);

  always @(posedge clk) begin
    if (rst_n) begin
      a_tags_bounded: assert (outstanding_q <= (TAG_W+1)'(ROB_ENTRIES));
      a_load_on_ready: assert ((load & ~ready_q) == '0);
      for (int slice = 0; slice < SLICES; slice++) begin
        a_difference_bounded: assert ($signed(difference_q[slice]) <= 9'sd128 && $signed(difference_q[slice]) >= -9'sd128);
      end
    end
  end

endmodule
