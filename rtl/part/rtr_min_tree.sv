// Lowest-scoring valid candidate, the lower slot winning a tie.
module rtr_min_tree
  import rtr_pkg::*;
(
  input  logic [CANDIDATES-1:0]        cand_valid,
  input  logic [CANDIDATES-1:0][2:0]   cand_slot,
  input  logic [CANDIDATES-1:0][11:0]  cand_score,
  output logic                         best_valid,
  output logic [2:0]                   best_slot
);

  // All pairs are compared at once rather than in a tree, to keep one
  // comparator on the path. Slots are distinct, so the keys never tie.
  logic [CANDIDATES-1:0][14:0]           key;
  logic [CANDIDATES-1:0][CANDIDATES-1:0] beats;
  logic [CANDIDATES-1:0]                 wins;

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++)
      key[i] = {cand_score[i], cand_slot[i]};
  end

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      beats[i][i] = 1'b1;
      for (int j = i + 1; j < CANDIDATES; j++) begin
        beats[i][j] = key[i] < key[j];
        beats[j][i] = !beats[i][j];
      end
    end
  end

  always_comb begin
    best_slot = 3'd0;
    for (int i = 0; i < CANDIDATES; i++) begin
      wins[i] = cand_valid[i] && &(beats[i] | ~cand_valid);
      if (wins[i])
        best_slot = best_slot | cand_slot[i];
    end
  end

  assign best_valid = |cand_valid;

endmodule
