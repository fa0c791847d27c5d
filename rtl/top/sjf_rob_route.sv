module sjf_rob_route
  import sjf_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,

  // writes, one bank per tag[1:0]
  input  logic [3:0]                                wen,
  input  logic [3:0][4:0]                           waddr,
  input  logic [3:0][1:0]                           wslice,
  input  logic [3:0]                                wport,

  // retire pointer of the merge
  input  logic [TAG_W-1:0]                          pointer,

  // the four oldest entries, for the merge
  input  logic [LANES:0]                            retired,
  output logic [LANES-1:0][SLICES*PORTS-1:0]        route,
  output logic [5:0]                                route_same,
  output logic [LANES-1:0][2*SLICES*PORTS-1:0]      response_select
);

  localparam int LINKS = SLICES * PORTS;
  localparam int AHEAD = 3 * LANES;
  localparam int WINDOW = 2 * LANES;

  logic [3:0][31:0][2:0] route_q;
  logic [AHEAD-1:0][2:0] ahead_q;
  logic [LANES:0] shift_q;
  logic [3:0] phase_q;
  logic [3:0][31:0] row_q;
  logic [3:0][2:0] far_read;
  logic [3:0] written_q;
  logic [3:0][4:0] written_row_q;
  logic [3:0][2:0] written_route_q;
  logic [LANES-1:0][LINKS-1:0] window_q;
  logic [5:0] same_q;
  logic [LANES-1:0][2*LINKS-1:0] select_q;

  logic [WINDOW-1:0][2:0] current;
  logic [WINDOW-1:0][WINDOW-1:0] current_same;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (wen[bank])
        route_q[bank][waddr[bank]] <= {wslice[bank], wport[bank]};
    end
  end

  // Twelve entries from the retire pointer on, three in each bank, are held a cycle ahead,
  // because the pointer can move by at most four in that cycle. They move along with the
  // pointer, so each bank reads only the row two after that of its oldest entry, which feeds
  // the far end. Each bank keeps a one-hot select of the row of its oldest entry, which moves
  // by at most one row per cycle, and phase_q is the pointer's bank as a one-hot. An entry
  // written at the last edge inside the twelve replaces the copy held.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      far_read[bank] = '0;
      for (int row = 0; row < 32; row++) begin
        if (row_q[bank][(row + 30) % 32])
          far_read[bank] = far_read[bank] | route_q[bank][row];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      written_q <= '0;
    else
      written_q <= wen;
    for (int bank = 0; bank < 4; bank++) begin
      written_row_q[bank] <= waddr[bank];
      written_route_q[bank] <= {wslice[bank], wport[bank]};
    end
  end

  always_ff @(posedge clk) begin
    for (int step = 0; step < AHEAD; step++) begin
      logic [2:0] far;
      logic [2:0] entry;
      far = '0;
      if (step >= AHEAD - LANES) begin
        for (int phase = 0; phase < 4; phase++) begin
          if (phase_q[phase])
            far = far | far_read[(phase + step) % 4];
        end
      end
      entry = '0;
      for (int count = 0; count <= LANES; count++) begin
        if (shift_q[count])
          entry = entry | ((step + count < AHEAD) ? ahead_q[(step + count) % AHEAD] : far);
      end
      for (int bank = 0; bank < 4; bank++) begin
        logic [TAG_W-1:0] distance;
        distance = {written_row_q[bank], 2'(bank)} - pointer;
        if (written_q[bank] && distance == TAG_W'(step))
          entry = written_route_q[bank];
      end
      ahead_q[step] <= entry;
    end
  end

  always_ff @(posedge clk) begin
    logic [3:0] phase;
    logic [3:0] advance;
    phase = '0;
    advance = '0;
    for (int count = 0; count <= LANES; count++) begin
      if (retired[count]) begin
        for (int bank = 0; bank < 4; bank++) begin
          phase[(bank + count) % 4] = phase[(bank + count) % 4] | phase_q[bank];
          for (int start = 0; start < 4; start++) begin
            if (phase_q[start] && count > (bank - start + 4) % 4)
              advance[bank] = 1'b1;
          end
        end
      end
    end
    if (!rst_n) begin
      phase_q <= 4'd1;
      shift_q <= 5'd1;
      for (int bank = 0; bank < 4; bank++)
        row_q[bank] <= 32'd1;
    end else begin
      phase_q <= phase;
      shift_q <= retired;
      for (int bank = 0; bank < 4; bank++)
        row_q[bank] <= advance[bank] ? {row_q[bank][30:0], row_q[bank][31]} : row_q[bank];
    end
  end

  // the eight entries from the current pointer on
  always_comb begin
    current = '0;
    for (int count = 0; count <= LANES; count++) begin
      if (shift_q[count]) begin
        for (int slot = 0; slot < WINDOW; slot++)
          current[slot] = current[slot] | ahead_q[slot + count];
      end
    end
    for (int first = 0; first < WINDOW; first++) begin
      for (int second = 0; second < WINDOW; second++)
        current_same[first][second] = current[first] == current[second];
    end
  end

  // the late retire count only picks among the prepared windows
  always_ff @(posedge clk) begin
    logic [LANES-1:0][LINKS-1:0] window;
    logic [5:0] same;
    logic [LANES-1:0][2*LINKS-1:0] select;
    window = '0;
    same = '0;
    select = '0;
    for (int count = 0; count <= LANES; count++) begin
      if (retired[count]) begin
        logic [5:0] pairs;
        pairs = {current_same[2+count][3+count], current_same[1+count][3+count], current_same[count][3+count],
                 current_same[1+count][2+count], current_same[count][2+count], current_same[count][1+count]};
        same = same | pairs;
        for (int slot = 0; slot < LANES; slot++) begin
          logic [1:0] earlier;
          window[slot] = window[slot] | LINKS'(1 << current[slot + count]);
          case (slot)
            1: earlier = {1'b0, pairs[0]};
            2: earlier = {1'b0, pairs[1]} + {1'b0, pairs[2]};
            3: earlier = {1'b0, pairs[3]} + {1'b0, pairs[4]} + {1'b0, pairs[5]};
            default: earlier = '0;
          endcase
          // head of the link for the first entry of a link, its second for the next
          if (earlier <= 2'd1)
            select[slot] = select[slot] | (2*LINKS)'(1 << (2 * current[slot + count] + 3'(earlier)));
        end
      end
    end
    window_q <= window;
    same_q <= same;
    select_q <= select;
  end

  assign route = window_q;
  assign route_same = same_q;
  assign response_select = select_q;

endmodule
