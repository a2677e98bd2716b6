// Candidate slots of a route entry: slot 0, then the first valid slots of a rotated 1 to 7.
module rtr_candidates
  import rtr_pkg::*;
(
  input  logic [63:0]                   route_b,
  input  logic [6:0]                    start,        // one-hot, bit k starts the search at slot k+1
  output logic [CANDIDATES-1:0]         cand_valid,
  output logic [CANDIDATES-1:0][2:0]    cand_slot,
  output logic [CANDIDATES-1:0][6:0]    cand_port
);

  localparam int RING = 7;

  logic [RING-1:0]                  ring_valid;   // position j: the j-th slot looked at
  logic [RING-1:0][2:0]             seen;         // valid slots looked at before position j
  logic [CANDIDATES-1:1][RING-1:0]  pick;         // candidate c takes position j
  logic [CANDIDATES-1:1][SLOTS-1:1] pick_slot;    // candidate c takes slot s

  // ROTATION
  always_comb begin
    for (int j = 0; j < RING; j++) begin
      ring_valid[j] = 1'b0;
      for (int k = 0; k < RING; k++)
        ring_valid[j] = ring_valid[j] | (start[k] & route_b[8 * (1 + (k + j) % RING) + 7]);
    end
  end

  // FIRST VALID SLOTS
  always_comb begin
    logic [2:0] count;
    count = 3'd0;
    for (int j = 0; j < RING; j++) begin
      seen[j] = count;
      count   = count + 3'(ring_valid[j]);
    end
  end

  always_comb begin
    for (int c = 1; c < CANDIDATES; c++)
      for (int j = 0; j < RING; j++)
        pick[c][j] = ring_valid[j] && seen[j] == 3'(c - 1);
  end

  // BACK TO SLOT NUMBERS
  always_comb begin
    for (int c = 1; c < CANDIDATES; c++)
      for (int s = 1; s < SLOTS; s++) begin
        pick_slot[c][s] = 1'b0;
        for (int k = 0; k < RING; k++)
          pick_slot[c][s] = pick_slot[c][s] | (start[k] & pick[c][(s - 1 - k + RING) % RING]);
      end
  end

  // CANDIDATE FIELDS
  always_comb begin
    cand_valid[0] = route_b[7];
    cand_slot[0]  = 3'd0;
    cand_port[0]  = route_b[6:0];
    for (int c = 1; c < CANDIDATES; c++) begin
      cand_valid[c] = |pick[c];
      cand_slot[c]  = 3'd0;
      cand_port[c]  = 7'd0;
      for (int s = 1; s < SLOTS; s++)
        if (pick_slot[c][s]) begin
          cand_slot[c] = cand_slot[c] | 3'(s);
          cand_port[c] = cand_port[c] | route_b[8 * s +: 7];
        end
    end
  end

endmodule
