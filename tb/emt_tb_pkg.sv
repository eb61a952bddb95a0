// Top-level bench reference

package emt_tb_pkg;

  // Bank model hooks
  // The bank models read the fault and preload settings below, copy every
  // word they store into shadow and count their reads, so that the bench can
  // follow the banks.
  bit [255:0]  shadow        [32][256];
  bit          bank_found    [32];
  int unsigned read_count    [32];
  bit [7:0]    read_addr     [32];
  int unsigned flip_count    [32];
  bit [7:0]    flip_addr     [32];
  bit [255:0]  flip_mask     [32];
  bit          stuck_on      [32];
  bit [7:0]    stuck_addr    [32];
  bit [255:0]  stuck_mask    [32];
  bit [255:0]  stuck_value   [32];
  int unsigned preload_count;
  bit [255:0]  preload_image [32][256];

  // Bank polynomials and seeds, bank 4 * stage + bank
  localparam bit [8:0] POLY [32] = '{
    9'h11B, 9'h11D, 9'h12B, 9'h12D, 9'h139, 9'h13F, 9'h14D, 9'h15F,
    9'h163, 9'h165, 9'h169, 9'h171, 9'h177, 9'h17B, 9'h187, 9'h18B,
    9'h18D, 9'h19F, 9'h1A3, 9'h1A9, 9'h1B1, 9'h1BD, 9'h1C3, 9'h1CF,
    9'h1D7, 9'h1DD, 9'h1E7, 9'h1F3, 9'h1F5, 9'h1F9, 9'h1C9, 9'h147
  };

  localparam bit [7:0] SEED [32] = '{
    8'h35, 8'hA0, 8'h0B, 8'h76, 8'hE1, 8'h4C, 8'hB7, 8'h22,
    8'h8D, 8'hF8, 8'h63, 8'hCE, 8'h39, 8'hA4, 8'h0F, 8'h7A,
    8'hE5, 8'h50, 8'hBB, 8'h26, 8'h91, 8'hFC, 8'h67, 8'hD2,
    8'h3D, 8'hA8, 8'h13, 8'h7E, 8'hE9, 8'h54, 8'hBF, 8'h2A
  };

  localparam bit [31:0] CRC_EXAMPLE = 32'hBE9D_D10F;

  // Register map and codes
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_CYCLES = 12'h00C;
  localparam bit [11:0] REG_KEY0 = 12'h010;
  localparam bit [11:0] REG_ACTION = 12'h020;
  localparam bit [11:0] REG_BIST_FAIL = 12'h024;
  localparam bit [11:0] REG_ERR_LOG = 12'h028;
  localparam bit [31:0] ID_VALUE = 32'h454D_5401;

  localparam int CMD_INSERT = 1;
  localparam int CMD_DELETE = 2;
  localparam int CMD_BIST = 3;

  localparam int RES_NONE = 0;
  localparam int RES_INSERTED = 1;
  localparam int RES_UPDATED = 2;
  localparam int RES_DELETED = 3;
  localparam int RES_NOT_FOUND = 4;
  localparam int RES_FULL = 5;
  localparam int RES_BIST_PASS = 6;
  localparam int RES_BIST_FAIL = 7;
  localparam int RES_ABORTED = 8;

  // Indices of all 32 banks at once: byte n is the index in bank n.
  // The hash is affine in the key, so a key's indices are the zero key's
  // indices XORed with the columns of its set bits, taken a byte at a time.
  bit [255:0] index_base;
  bit [255:0] index_column [104];
  bit [255:0] index_byte [13][256];

  // Hsiao code
  bit [119:0] check_mask [8];
  int         syndrome_bit [256];

  typedef struct packed {
    bit         unc;
    bit         valid;
    bit [14:0]  action;
    bit [103:0] key;
    bit [119:0] data;
  } slot_t;

  // Random keys, each used once
  bit used_key [bit [103:0]];

  // Key solver: Gaussian elimination of the key bits' index columns
  bit [255:0] basis_vector [256];
  bit [103:0] basis_key    [256];
  bit         basis_have   [256];
  bit [255:0] basis_select;

  // Per-bank solutions for a single index
  bit [103:0] unit_key [32][8];

  // Expected table: the raw words that the banks must hold
  bit [255:0] image [32][256];
  int         victim_pointer;
  bit         victim_slot;
  bit [103:0] probe_keys [$];
  int         probe_plan;
  bit         log_valid;
  bit [13:0]  log_location;
  int         log_count;

  // Probe response
  typedef struct {
    bit        hit;
    bit [13:0] hit_loc;
    bit        free;
    bit [13:0] free_loc;
    int        kind;
    bit [13:0] loc;
    bit [1:0]  unc;
  } probe_t;

  // Insert outcome
  typedef struct {
    int         result;
    int         moves;
    int         probes;
    bit [13:0]  path_loc [8];
    bit [103:0] path_key [8];
    bit [14:0]  path_action [8];
    bit [13:0]  target;
  } insert_t;

  // Keys stored in the expected table
  bit [14:0]  present [bit [103:0]];
  bit [103:0] present_keys [$];

  // Stage contribution of one lookup
  typedef struct packed {
    bit        hit;
    bit [14:0] action;
    bit [6:0]  occupancy;
    bit        error;
  } part_t;

  // Reference computations. They are static methods of a class so that the
  // simulator calls them rather than expanding every call in place.
  class mirror;

    // Find the bank number in a path ending in u_bank_<stage>_<bank>.u_ram
    static function int bank_from_path(string path);
      int found;
      found = -1;
      for (int i = 0; i + 9 < path.len(); i++) begin
        if (path.substr(i, i + 6) == "u_bank_") begin
          byte stage_char;
          byte bank_char;
          stage_char = path.getc(i + 7);
          bank_char = path.getc(i + 9);
          if (stage_char >= "0" && stage_char <= "7" && path.getc(i + 8) == "_" && bank_char >= "0" && bank_char <= "3")
            found = 4 * int'(stage_char - "0") + int'(bank_char - "0");
        end
      end
      return found;
    endfunction

    // Apply a stuck fault to a word read from a bank
    static function bit [255:0] stuck_view(int n, bit [7:0] addr, bit [255:0] word);
      if (n < 0 || !stuck_on[n] || stuck_addr[n] != addr) return word;
      return (word & ~stuck_mask[n]) | (stuck_value[n] & stuck_mask[n]);
    endfunction

    // Key hash
    static function bit [31:0] key_crc(bit [103:0] key);
      bit [31:0] crc;
      bit top;
      crc = 32'hFFFF_FFFF;
      for (int i = 103; i >= 0; i--) begin
        top = crc[31] ^ key[i];
        crc = crc << 1;
        if (top) crc ^= 32'h04C1_1DB7;
      end
      return crc;
    endfunction

    static function bit [7:0] reduce_crc(bit [31:0] crc, int n);
      bit [31:0] rest;
      rest = crc;
      for (int i = 31; i >= 8; i--)
        if (rest[i]) rest ^= 32'(POLY[n]) << (i - 8);
      return rest[7:0] ^ SEED[n];
    endfunction

    static function bit [7:0] key_index_slow(bit [103:0] key, int n);
      return reduce_crc(key_crc(key), n);
    endfunction

    static function bit [255:0] key_indices(bit [103:0] key);
      bit [255:0] all;
      all = index_base;
      for (int b = 0; b < 13; b++) all ^= index_byte[b][key[8 * b +: 8]];
      return all;
    endfunction

    static function bit [7:0] index_of(bit [255:0] all, int n);
      return all[8 * n +: 8];
    endfunction

    // Hsiao code
    static function bit [7:0] hsiao_check(bit [119:0] data);
      bit [7:0] check;
      for (int k = 0; k < 8; k++) check[k] = ^(data & check_mask[k]);
      return check;
    endfunction

    static function bit [127:0] encode_slot(bit [119:0] data);
      return {hsiao_check(data), data};
    endfunction

    static function bit [127:0] make_entry(bit [103:0] key, bit [14:0] action);
      return encode_slot({action, 1'b1, key});
    endfunction

    static function slot_t decode_slot(bit [127:0] raw);
      slot_t slot;
      bit [7:0] syndrome;
      bit [119:0] data;
      data = raw[119:0];
      syndrome = raw[127:120] ^ hsiao_check(data);
      slot.unc = 1'b0;
      if (syndrome != 0) begin
        if (^syndrome) begin
          if (syndrome_bit[syndrome] >= 0) data[syndrome_bit[syndrome]] ^= 1'b1;
        end else begin
          slot.unc = 1'b1;
        end
      end
      slot.data = data;
      slot.key = data[103:0];
      slot.valid = data[104] && !slot.unc;
      slot.action = data[119:105];
      return slot;
    endfunction

    // Locations
    static function bit [13:0] location(int n, bit [7:0] index, int slot);
      return {5'(n), index, 1'(slot)};
    endfunction

    static function string location_text(bit [13:0] loc);
      return $sformatf("stage %0d bank %0d index 0x%02x slot %0d", loc[13:11], loc[10:9], loc[8:1], loc[0]);
    endfunction

    // Fill the hash and code tables and check them against the slow forms
    static function string reference_init();
      int found;
      bit [7:0] column [120];
      bit [103:0] key;
      bit [255:0] slow;
      if (key_crc('0) != CRC_EXAMPLE)
        return $sformatf("CRC of the zero key is 0x%08x, expected 0x%08x", key_crc('0), CRC_EXAMPLE);

      // build the hash columns
      for (int n = 0; n < 32; n++) index_base[8 * n +: 8] = key_index_slow('0, n);
      for (int j = 0; j < 104; j++) begin
        key = '0;
        key[j] = 1'b1;
        for (int n = 0; n < 32; n++) index_column[j][8 * n +: 8] = key_index_slow(key, n) ^ index_base[8 * n +: 8];
      end
      for (int b = 0; b < 13; b++)
        for (int value = 0; value < 256; value++) begin
          index_byte[b][value] = '0;
          for (int j = 0; j < 8; j++) if (value[j]) index_byte[b][value] ^= index_column[8 * b + j];
        end
      for (int trial = 0; trial < 64; trial++) begin
        key = {$urandom, $urandom, $urandom, $urandom};
        for (int n = 0; n < 32; n++) slow[8 * n +: 8] = key_index_slow(key, n);
        if (slow != key_indices(key)) return "fast and slow key hashes disagree";
      end

      // build the Hsiao columns
      found = 0;
      for (int weight = 3; weight <= 7; weight += 2)
        for (int value = 0; value < 256; value++)
          if ($countones(value) == weight && found < 120) begin
            column[found] = 8'(value);
            found++;
          end
      for (int k = 0; k < 8; k++) begin
        check_mask[k] = '0;
        for (int j = 0; j < 120; j++) check_mask[k][j] = column[j][k];
      end
      for (int s = 0; s < 256; s++) syndrome_bit[s] = -1;
      for (int j = 0; j < 120; j++) syndrome_bit[column[j]] = j;
      return "";
    endfunction

    // Random keys
    static function bit [103:0] random_key();
      return {$urandom, $urandom, $urandom, $urandom};
    endfunction

    static function bit [103:0] fresh_key();
      bit [103:0] key;
      do key = random_key(); while (used_key.exists(key));
      used_key[key] = 1'b1;
      return key;
    endfunction

    // Key solver
    static function void basis_build(bit [31:0] banks);
      bit [255:0] vector;
      bit [103:0] change;
      basis_select = '0;
      for (int n = 0; n < 32; n++) if (banks[n]) basis_select[8 * n +: 8] = 8'hFF;
      for (int b = 0; b < 256; b++) basis_have[b] = 1'b0;
      for (int j = 0; j < 104; j++) begin
        vector = index_column[j] & basis_select;
        change = '0;
        change[j] = 1'b1;
        for (int b = 255; b >= 0; b--) begin
          if (!basis_select[b] || !vector[b]) continue;
          if (basis_have[b]) begin
            vector ^= basis_vector[b];
            change ^= basis_key[b];
          end else begin
            basis_vector[b] = vector;
            basis_key[b] = change;
            basis_have[b] = 1'b1;
            break;
          end
        end
      end
    endfunction

    static function bit basis_solve(inout bit [103:0] key, input bit [255:0] targets);
      bit [255:0] vector;
      bit [103:0] change;
      vector = (key_indices(key) ^ targets) & basis_select;
      change = '0;
      for (int b = 255; b >= 0; b--) begin
        if (!vector[b]) continue;
        if (!basis_have[b]) return 1'b0;
        vector ^= basis_vector[b];
        change ^= basis_key[b];
      end
      key ^= change;
      return ((key_indices(key) ^ targets) & basis_select) == '0;
    endfunction

    static function bit solve_key(inout bit [103:0] key, input bit [31:0] banks, input bit [255:0] targets);
      basis_build(banks);
      return basis_solve(key, targets);
    endfunction

    static function string solver_init();
      bit [103:0] key;
      bit [255:0] target;
      for (int n = 0; n < 32; n++) begin
        basis_build(32'(1) << n);
        for (int b = 0; b < 8; b++) begin
          key = '0;
          target = index_base;
          target[8 * n + b] ^= 1'b1;
          if (!basis_solve(key, target)) return $sformatf("no key solves bank %0d bit %0d", n, b);
          unit_key[n][b] = key;
        end
      end
      return "";
    endfunction

    // Make a fresh key whose index in bank n is the one given
    static function bit [103:0] key_at(int n, bit [7:0] index);
      bit [103:0] key;
      bit [7:0] delta;
      do begin
        key = random_key();
        delta = index_of(key_indices(key), n) ^ index;
        for (int b = 0; b < 8; b++) if (delta[b]) key ^= unit_key[n][b];
      end while (used_key.exists(key));
      used_key[key] = 1'b1;
      return key;
    endfunction

    // Expected table
    static function bit [255:0] image_word(int n, bit [7:0] index);
      return stuck_view(n, index, image[n][index]);
    endfunction

    static function slot_t image_slot(int n, bit [7:0] index, int slot);
      bit [255:0] word;
      word = image_word(n, index);
      return decode_slot(word[128 * slot +: 128]);
    endfunction

    static function bit slot_free(int n, bit [7:0] index, int slot);
      slot_t info;
      info = image_slot(n, index, slot);
      return info.unc || !info.valid;
    endfunction

    static function void image_clear();
      for (int n = 0; n < 32; n++)
        for (int a = 0; a < 256; a++) image[n][a] = '0;
      victim_pointer = 0;
      victim_slot = 1'b0;
    endfunction

    // Write one slot the way the engine does: the other slot is re-encoded
    // after correction, or written back raw if it is uncorrectable
    static function void image_write(bit [13:0] loc, bit [127:0] value);
      int n;
      bit [7:0] index;
      bit [255:0] word;
      bit [255:0] read;
      slot_t info;
      n = loc[13:9];
      index = loc[8:1];
      read = image_word(n, index);
      for (int s = 0; s < 2; s++) begin
        if (s == loc[0]) begin
          word[128 * s +: 128] = value;
        end else begin
          info = decode_slot(read[128 * s +: 128]);
          word[128 * s +: 128] = info.unc ? read[128 * s +: 128] : encode_slot(info.data);
        end
      end
      image[n][index] = word;
    endfunction

    // Probe the expected table
    static function probe_t probe(bit [103:0] key, bit flag, int victim_bank, int victim_slot_bit);
      probe_t result;
      bit [255:0] all;
      bit [7:0] index;
      slot_t info;
      result.hit = 1'b0;
      result.free = 1'b0;
      result.hit_loc = '0;
      result.free_loc = '0;
      all = key_indices(key);
      for (int n = 0; n < 32; n++) begin
        index = index_of(all, n);
        for (int s = 0; s < 2; s++) begin
          info = image_slot(n, index, s);
          if (info.unc || !info.valid) begin
            if (!result.free) begin
              result.free = 1'b1;
              result.free_loc = location(n, index, s);
            end
          end else if (info.key == key && !result.hit) begin
            result.hit = 1'b1;
            result.hit_loc = location(n, index, s);
          end
        end
      end
      if (result.hit && !flag) begin
        result.kind = 3;
        result.loc = result.hit_loc;
      end else if (result.free) begin
        result.kind = 2;
        result.loc = result.free_loc;
      end else begin
        result.kind = 1;
        result.loc = location(victim_bank, index_of(all, victim_bank), victim_slot_bit);
      end

      // A designated slot that holds the probed key is never a victim, so
      // the probe then returns no word
      info = image_slot(victim_bank, index_of(all, victim_bank), victim_slot_bit);
      if (result.kind == 1 && info.valid && info.key == key) begin
        result.kind = 0;
        result.unc = '0;
        return result;
      end
      for (int s = 0; s < 2; s++) begin
        info = image_slot(result.loc[13:9], result.loc[8:1], s);
        result.unc[s] = info.unc;
      end
      return result;
    endfunction

    // Log the uncorrectable slots of a returned word
    static function void log_probe(probe_t result);
      for (int s = 0; s < 2; s++)
        if (result.unc[s]) begin
          log_valid = 1'b1;
          log_location = {result.loc[13:1], 1'(s)};
          if (log_count < 65535) log_count++;
        end
    endfunction

    // Empty the log, as a write of 1 to ERR_LOG does (release 1.1)
    static function void log_clear();
      log_valid = 1'b0;
      log_location = '0;
      log_count = 0;
    endfunction

    // ERR_LOG as the log model gives it
    static function bit [31:0] log_word();
      return {16'(log_count), 1'b0, log_location, log_valid};
    endfunction

    // Designate the victim pair at the pointer. The slot bit toggles only
    // where the pointer wraps, so 64 designations in a row name every slot.
    static function int next_victim(inout int pointer, inout bit slot_now, output bit slot_used);
      int chosen;
      chosen = pointer;
      slot_used = slot_now;
      pointer = (pointer + 1) % 32;
      if (pointer == 0) slot_now = !slot_now;
      return chosen;
    endfunction

    static function int designate(output bit slot_used);
      return next_victim(victim_pointer, victim_slot, slot_used);
    endfunction

    // Start the list of keys that the next command probes, in order
    static function void plan_probes();
      probe_keys.delete();
      probe_plan++;
    endfunction

    // Insert
    static function insert_t insert_key(bit [103:0] key, bit [14:0] action);
      insert_t outcome;
      probe_t found;
      bit [103:0] current;
      bit slot_bit;
      int bank;
      slot_t info;
      bit [13:0] destination;
      outcome.moves = 0;
      outcome.probes = 0;
      outcome.result = RES_FULL;
      plan_probes();
      current = key;
      for (int step = 0; step <= 8; step++) begin
        bank = designate(slot_bit);
        found = probe(current, step != 0, bank, slot_bit);
        outcome.probes++;
        probe_keys.push_back(current);
        log_probe(found);
        if (step == 0 && found.hit) begin
          image_write(found.hit_loc, make_entry(key, action));
          outcome.result = RES_UPDATED;
          outcome.target = found.hit_loc;
          return outcome;
        end
        if (found.free) begin
          destination = found.free_loc;
          for (int i = step - 1; i >= 0; i--) begin
            image_write(destination, make_entry(outcome.path_key[i], outcome.path_action[i]));
            destination = outcome.path_loc[i];
          end
          image_write(destination, make_entry(key, action));
          outcome.result = RES_INSERTED;
          outcome.moves = step;
          outcome.target = found.free_loc;
          return outcome;
        end
        if (step == 8 || found.kind == 0) break;
        info = image_slot(bank, found.loc[8:1], slot_bit);
        outcome.path_loc[step] = found.loc;
        outcome.path_key[step] = info.key;
        outcome.path_action[step] = info.action;
        current = info.key;
      end
      return outcome;
    endfunction

    // Delete
    static function int delete_key(bit [103:0] key);
      probe_t found;
      plan_probes();
      probe_keys.push_back(key);
      found = probe(key, 1'b0, 0, 0);
      log_probe(found);
      if (!found.hit) return RES_NOT_FOUND;
      image_write(found.hit_loc, '0);
      return RES_DELETED;
    endfunction

    // BIST: every bank ends holding zeros; a stuck bit fails its bank
    static function bit [31:0] bist_clear();
      bit [31:0] fails;
      fails = '0;
      plan_probes();
      for (int n = 0; n < 32; n++) begin
        for (int a = 0; a < 256; a++) image[n][a] = '0;
        if (stuck_on[n] && stuck_mask[n] != '0) fails[n] = 1'b1;
      end
      return fails;
    endfunction

    // Place a new entry straight into the expected table
    static function bit [103:0] place_entry(int n, bit [7:0] index, int slot);
      bit [103:0] key;
      key = key_at(n, index);
      image[n][index][128 * slot +: 128] = make_entry(key, 15'($urandom));
      return key;
    endfunction

    // Occupy every free candidate slot of a key in the banks below a limit
    static function void fill_candidates(bit [103:0] key, int below_bank);
      bit [255:0] all;
      all = key_indices(key);
      for (int n = 0; n < below_bank; n++)
        for (int s = 0; s < 2; s++)
          if (slot_free(n, index_of(all, n), s)) void'(place_entry(n, index_of(all, n), s));
    endfunction

    static function bit has_free(bit [103:0] key);
      bit [255:0] all;
      all = key_indices(key);
      for (int n = 0; n < 32; n++)
        for (int s = 0; s < 2; s++)
          if (slot_free(n, index_of(all, n), s)) return 1'b1;
      return 1'b0;
    endfunction

    // Fill free slots at random, with a chance in percent for each stage
    static function void fill_table(int percent [8]);
      for (int n = 0; n < 32; n++)
        for (int a = 0; a < 256; a++)
          for (int s = 0; s < 2; s++)
            if (slot_free(n, 8'(a), s) && $urandom_range(99) < percent[n / 4]) void'(place_entry(n, 8'(a), s));
    endfunction

    // Build the table around a new key so that its insert walks past the
    // given number of victims, 9 meaning a full table. The last victim's
    // first free slot is pushed to bank free_bank or later.
    static function bit build_walk(bit [103:0] key, int moves, int free_bank, ref bit [103:0] path [$]);
      int pointer;
      bit slot_now;
      bit slot_used;
      bit [103:0] current;
      int bank;
      slot_t info;
      pointer = victim_pointer;
      slot_now = victim_slot;
      current = key;
      path.delete();
      for (int step = 0; step < moves && step < 8; step++) begin
        fill_candidates(current, 32);
        bank = next_victim(pointer, slot_now, slot_used);
        info = image_slot(bank, index_of(key_indices(current), bank), slot_used);
        path.push_back(info.key);
        current = info.key;
      end
      if (moves > 8) begin
        fill_candidates(current, 32);
        return 1'b1;
      end
      fill_candidates(current, free_bank);
      return has_free(current);
    endfunction

    // Rebuild the stored keys
    static function void present_rebuild();
      slot_t info;
      present.delete();
      present_keys.delete();
      for (int n = 0; n < 32; n++)
        for (int a = 0; a < 256; a++)
          for (int s = 0; s < 2; s++) begin
            info = image_slot(n, 8'(a), s);
            if (info.valid && index_of(key_indices(info.key), n) == 8'(a) && !present.exists(info.key)) begin
              present[info.key] = info.action;
              present_keys.push_back(info.key);
            end
          end
    endfunction

    // Count the stored candidate slots of a key in the expected table
    static function int image_occupancy(bit [103:0] key);
      int count;
      bit [255:0] all;
      slot_t info;
      count = 0;
      all = key_indices(key);
      for (int n = 0; n < 32; n++)
        for (int s = 0; s < 2; s++) begin
          info = image_slot(n, index_of(all, n), s);
          if (info.valid) count++;
        end
      return count;
    endfunction

    // Count the valid slots of the expected table
    static function int image_entries();
      int count;
      slot_t info;
      count = 0;
      for (int n = 0; n < 32; n++)
        for (int a = 0; a < 256; a++)
          for (int s = 0; s < 2; s++) begin
            info = image_slot(n, 8'(a), s);
            if (info.valid) count++;
          end
      return count;
    endfunction

    // Evaluate one stage of a lookup
    static function part_t stage_part(bit [103:0] key, bit [255:0] all, int stage);
      part_t part;
      bit [255:0] word;
      bit [7:0] index;
      slot_t info;
      part = '0;
      for (int b = 0; b < 4; b++) begin
        index = index_of(all, 4 * stage + b);
        word = stuck_view(4 * stage + b, index, shadow[4 * stage + b][index]);
        for (int s = 0; s < 2; s++) begin
          info = decode_slot(word[128 * s +: 128]);
          if (info.unc) begin
            part.error = 1'b1;
          end else if (info.valid) begin
            part.occupancy++;
            if (info.key == key && !part.hit) begin
              part.hit = 1'b1;
              part.action = info.action;
            end
          end
        end
      end
      return part;
    endfunction

    // Merge the stages picked by a mask, in stage order
    static function part_t merge_parts(part_t parts [8], bit [7:0] serviced);
      part_t total;
      total = '0;
      for (int k = 0; k < 8; k++) begin
        if (!serviced[k]) continue;
        if (parts[k].hit && !total.hit) begin
          total.hit = 1'b1;
          total.action = parts[k].action;
        end
        total.occupancy += parts[k].occupancy;
        total.error |= parts[k].error;
      end
      return total;
    endfunction

    // Count of words where the banks differ from the expected table
    static function int image_mismatches(output string first);
      int count;
      count = 0;
      first = "";
      for (int n = 0; n < 32; n++)
        for (int a = 0; a < 256; a++)
          if (shadow[n][a] != image[n][a]) begin
            if (count == 0)
              first = $sformatf("bank %0d.%0d index 0x%02x holds %064x, expected %064x",
                                n / 4, n % 4, a, shadow[n][a], image[n][a]);
            count++;
          end
      return count;
    endfunction

  endclass

endpackage
