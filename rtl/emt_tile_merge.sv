// Stage compare and merge

module emt_tile_merge
  import emt_pkg::*;
(
  input  logic [2*BANKS-1:0][SLOT_W-1:0] slot,
  input  logic [2*BANKS-1:0]             uncorrectable,
  input  logic [KEY_W-1:0]               key,
  input  logic                           serviced,
  input  logic                           entry_hit,
  input  logic [ACTION_W-1:0]            entry_action,
  input  logic [OCC_W-1:0]               entry_occupancy,
  input  logic                           entry_error,
  output logic                           hit,
  output logic [ACTION_W-1:0]            action,
  output logic [OCC_W-1:0]               occupancy,
  output logic                           error,

  input  logic [BANKS-1:0][INDEX_W-1:0]  probe_index,
  input  logic                           victim_here,
  input  logic [1:0]                     victim_bank,
  input  logic                           victim_slot,
  input  logic                           displaced,
  output logic [1:0]                     probe_kind,
  output logic [10:0]                    probe_position,
  output logic [1:0]                     probe_unc,
  output logic [WORD_W-1:0]              probe_word
);

  localparam int SLOTS = 2 * BANKS;

  logic [SLOTS-1:0]         occupied;
  logic [SLOTS-1:0]         matched;
  logic                     any_hit;
  logic [SLOTS-1:0]         first_hit;
  logic [SLOTS-1:0]         first_free;
  logic                     seen_hit;
  logic                     seen_free;
  logic [3:0]               pair_hit;
  logic [3:0][ACTION_W-1:0] pair_action;
  logic [1:0][ACTION_W-1:0] quad_action;
  logic [ACTION_W-1:0]      hit_action;
  logic [3:0][1:0]          pair_count;
  logic [1:0][2:0]          quad_count;
  logic [3:0]               occupied_count;
  logic                     take_hit;
  logic                     any_free;
  logic [SLOTS-1:0]         victim;
  logic [SLOTS-1:0]         chosen;

  // Classify the eight candidate slots
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      occupied[s] = slot[s][SLOT_VALID_BIT] && !uncorrectable[s];
      matched[s]  = occupied[s] && slot[s][SLOT_KEY_LSB +: KEY_W] == key;
    end
    any_hit = matched != '0;
  end

  // Find the first hit and the first free slot
  always_comb begin
    seen_hit  = 1'b0;
    seen_free = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      first_hit[s]  = matched[s] && !seen_hit;
      first_free[s] = !occupied[s] && !seen_free;
      seen_hit      = seen_hit || matched[s];
      seen_free     = seen_free || !occupied[s];
    end
  end

  // Pick the action of the first hit in a tree of pairs
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pair_hit[p]    = matched[2*p] || matched[2*p+1];
      pair_action[p] = matched[2*p] ? slot[2*p][SLOT_ACTION_LSB +: ACTION_W]
                                    : slot[2*p+1][SLOT_ACTION_LSB +: ACTION_W];
    end
    for (int q = 0; q < 2; q++) begin
      quad_action[q] = pair_hit[2*q] ? pair_action[2*q] : pair_action[2*q+1];
    end
    hit_action = (pair_hit[0] || pair_hit[1]) ? quad_action[0] : quad_action[1];
  end

  // Count the occupied slots in a tree of pairs
  // A serial count put seven adders behind the late uncorrectable flags and
  // missed setup into the occupancy register.
  always_comb begin
    for (int p = 0; p < 4; p++) pair_count[p] = 2'(occupied[2*p]) + 2'(occupied[2*p+1]);
    for (int q = 0; q < 2; q++) quad_count[q] = 3'(pair_count[2*q]) + 3'(pair_count[2*q+1]);
    occupied_count = 4'(quad_count[0]) + 4'(quad_count[1]);
  end

  // Merge into the lookup bus
  always_comb begin
    hit       = entry_hit || (serviced && any_hit);
    action    = entry_hit ? entry_action : hit_action & {ACTION_W{serviced && any_hit}};
    occupancy = entry_occupancy + ({OCC_W{serviced}} & OCC_W'(occupied_count));
    error     = entry_error || (serviced && uncorrectable != '0);
  end

  // Choose the returned word of a probe
  always_comb begin
    victim     = (SLOTS'(victim_here) << {victim_bank, victim_slot}) & ~matched;
    take_hit   = any_hit && !displaced;
    any_free   = occupied != '1;

    if (take_hit) begin
      probe_kind = KIND_HIT;
      chosen     = first_hit;
    end else if (any_free) begin
      probe_kind = KIND_FREE;
      chosen     = first_free;
    end else begin
      probe_kind = victim != '0 ? KIND_VICTIM : KIND_NONE;
      chosen     = victim;
    end
  end

  // Encode the chosen slots as bank, index and slot
  always_comb begin
    probe_position      = '0;
    probe_unc           = '0;
    probe_word          = '0;
    for (int s = 0; s < SLOTS; s++) begin
      probe_position      |= {11{chosen[s]}} & {2'(s / 2), probe_index[s/2], 1'(s % 2)};
    end
    for (int b = 0; b < BANKS; b++) begin
      probe_unc  |= {2{chosen[2*b] || chosen[2*b+1]}} & uncorrectable[2*b +: 2];
      probe_word |= {WORD_W{chosen[2*b] || chosen[2*b+1]}} & {slot[2*b+1], slot[2*b]};
    end
  end

endmodule
