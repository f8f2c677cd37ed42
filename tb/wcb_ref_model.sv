// ============================================================================
// wcb_ref_model.sv : byte-level reference model of the buffer
// ============================================================================
package wcb_ref_model;

  typedef bit [39:0] byte_key_t;
  typedef bit [32:0] line_tag_t;

  typedef struct {
    byte unsigned value;
    bit           poison;
    bit           ecc_poison;
    int           part;
    int unsigned  id;
    longint       cycle;
  } pending_t;

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  class wcb_scoreboard;

    pending_t     pending[byte_key_t][$];
    int unsigned  line_count[line_tag_t];
    int unsigned  value_seq[byte_key_t];
    byte unsigned value_mix[byte_key_t];

    int unsigned  errors;
    int unsigned  max_printed = 40;
    longint       cycle;
    bit           line_poison_on;

    int unsigned  writes_seen;
    int unsigned  beats_seen;
    int unsigned  lines_seen;
    int unsigned  bytes_in;
    int unsigned  bytes_out;
    int unsigned  pending_total;
    int unsigned  rng_state = 32'h1b87_3593;

    // Line being received
    bit           open;
    line_tag_t    open_tag;
    int           open_sector;
    int           open_beats;
    bit [31:0]    open_mask[4];
    bit [31:0]    open_expect[4];
    bit [31:0]    open_actual[4];
    bit [255:0]   open_data[4];
    int           open_sectors[4];

    function new();
      errors         = 0;
      cycle          = 0;
      line_poison_on = 0;
      writes_seen    = 0;
      beats_seen     = 0;
      lines_seen     = 0;
      bytes_in       = 0;
      bytes_out      = 0;
      pending_total  = 0;
      open           = 0;
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= max_printed)
        $display("ERROR cycle %0d: %s", cycle, text);
      else if (errors == max_printed + 1)
        $display("ERROR further errors not printed");
    endfunction

    function int unsigned next_random();
      rng_state ^= rng_state << 13;
      rng_state ^= rng_state >> 17;
      rng_state ^= rng_state << 5;
      return rng_state;
    endfunction

    // ------------------------------------------------------------------------
    // Stimulus values
    // ------------------------------------------------------------------------

    // Consecutive writes of one byte get distinct values, so every byte that
    // leaves names exactly the write it came from.
    function bit [255:0] make_data(bit [39:0] addr);
      bit [255:0] data;
      byte_key_t  key;
      for (int b = 0; b < 32; b++) begin
        key = {addr[39:5], b[4:0]};
        if (!value_seq.exists(key)) begin
          value_seq[key] = 0;
          value_mix[key] = byte'(next_random());
        end
        data[8*b +: 8] = value_seq[key][7:0] ^ value_mix[key];
        value_seq[key] = value_seq[key] + 1;
      end
      return data;
    endfunction

    // ------------------------------------------------------------------------
    // Accepted writes
    // ------------------------------------------------------------------------
    function void write(int part, bit [39:0] addr, bit [255:0] data,
                        bit [31:0] be, bit [31:0] poison, int unsigned id);
      pending_t  entry;
      byte_key_t key;
      writes_seen++;
      for (int b = 0; b < 32; b++) begin
        if (!be[b])
          continue;
        key = {addr[39:5], b[4:0]};
        if (pending.exists(key) && pending[key].size() > 0 && pending[key][$].part != part)
          fail($sformatf("bench drives line %h on two ports", addr[39:7]));
        entry.value      = data[8*b +: 8];
        entry.poison     = poison[b];
        entry.ecc_poison = 0;
        entry.part       = part;
        entry.id         = id;
        entry.cycle      = cycle;
        pending[key].push_back(entry);
        if (!line_count.exists(addr[39:7]))
          line_count[addr[39:7]] = 0;
        line_count[addr[39:7]]++;
        pending_total++;
        bytes_in++;
      end
    endfunction

    // An uncorrectable half poisons the newest pending write of every valid
    // byte in it, except the bytes that the merging write brings.
    function void mark_ecc_poison(bit [39:0] addr, int half, bit [31:0] keep);
      byte_key_t key;
      int        last;
      for (int b = 16 * half; b < 16 * half + 16; b++) begin
        if (keep[b])
          continue;
        key = {addr[39:5], b[4:0]};
        if (!pending.exists(key) || pending[key].size() == 0)
          continue;
        last = pending[key].size() - 1;
        pending[key][last].ecc_poison = 1;
      end
    endfunction

    // Core reset empties every entry and the FIFO.
    function void drop_all();
      pending.delete();
      line_count.delete();
      pending_total = 0;
      open = 0;
    endfunction

    function int unsigned pending_in_line(line_tag_t tag);
      if (!line_count.exists(tag))
        return 0;
      return line_count[tag];
    endfunction

    // ------------------------------------------------------------------------
    // Upward beats
    // ------------------------------------------------------------------------
    function void beat(bit [34:0] addr, bit [255:0] data, bit [31:0] mask,
                       bit [31:0] poison, bit last);
      line_tag_t tag;
      int        sector;
      tag    = addr[34:2];
      sector = addr[1:0];
      beats_seen++;

      // Order within the line
      if (open && tag != open_tag) begin
        fail($sformatf("beat of line %h inside line %h", tag, open_tag));
        open = 0;
      end
      if (open && sector <= open_sector)
        fail($sformatf("line %h sector %0d after sector %0d", tag, sector, open_sector));
      if (!open) begin
        open       = 1;
        open_tag   = tag;
        open_beats = 0;
      end
      if (!last && sector == 3)
        fail($sformatf("line %h sector 3 without last", tag));
      if (mask == 0)
        fail($sformatf("line %h sector %0d beat with no valid byte", tag, sector));
      if ((poison & ~mask) != 0)
        fail($sformatf("line %h sector %0d poison %h outside mask %h", tag, sector, poison, mask));

      if (open_beats < 4) begin
        open_sectors[open_beats] = sector;
        open_mask[open_beats]    = mask;
        open_actual[open_beats]  = poison;
        open_data[open_beats]    = data;
        open_beats++;
      end
      open_sector = sector;
      if (last)
        close_line();
    endfunction

    // The data of a poisoned byte is undefined. A poisoned byte whose value
    // names no pending write is given the newest write before the line's
    // cut, which the clean bytes of the same line bound from above.
    function void close_line();
      int           hit [4][32];
      int unsigned  cut_limit;
      byte_key_t    key;
      byte unsigned value;
      bit           poisoned;
      bit           line_poisoned;
      bit [31:0]    expect_poison;

      cut_limit = '1;
      for (int i = 0; i < open_beats; i++)
        for (int b = 0; b < 32; b++) begin
          hit[i][b] = -1;
          if (!open_mask[i][b])
            continue;
          key      = {open_tag, open_sectors[i][1:0], b[4:0]};
          value    = open_data[i][8*b +: 8];
          poisoned = open_actual[i][b];
          if (!pending.exists(key))
            continue;
          for (int k = pending[key].size() - 1; k >= 0; k--) begin
            if (pending[key][k].ecc_poison ? poisoned : pending[key][k].value == value) begin
              hit[i][b] = k;
              break;
            end
          end
          if (hit[i][b] >= 0 && !poisoned && hit[i][b] + 1 < pending[key].size())
            if (pending[key][hit[i][b] + 1].id < cut_limit)
              cut_limit = pending[key][hit[i][b] + 1].id;
        end

      for (int i = 0; i < open_beats; i++) begin
        expect_poison = 0;
        for (int b = 0; b < 32; b++) begin
          if (!open_mask[i][b])
            continue;
          key = {open_tag, open_sectors[i][1:0], b[4:0]};
          if (hit[i][b] < 0 && open_actual[i][b] && pending.exists(key))
            for (int k = pending[key].size() - 1; k >= 0; k--)
              if (pending[key][k].id < cut_limit) begin
                hit[i][b] = k;
                break;
              end
          if (hit[i][b] < 0) begin
            fail($sformatf("line %h sector %0d byte %0d value %h poison %0d matches no pending write",
                           open_tag, open_sectors[i], b, open_data[i][8*b +: 8], open_actual[i][b]));
            continue;
          end
          expect_poison[b] = pending[key][hit[i][b]].poison | pending[key][hit[i][b]].ecc_poison;
          for (int k = 0; k <= hit[i][b]; k++) begin
            void'(pending[key].pop_front());
            line_count[open_tag]--;
            pending_total--;
          end
          if (pending[key].size() == 0)
            pending.delete(key);
          bytes_out++;
        end
        open_expect[i] = expect_poison;
      end
      if (line_count.exists(open_tag) && line_count[open_tag] == 0)
        line_count.delete(open_tag);

      // Poison is judged per line, because the whole-line option depends on
      // every beat of it.
      line_poisoned = 0;
      for (int i = 0; i < open_beats; i++)
        line_poisoned |= |open_expect[i];
      for (int i = 0; i < open_beats; i++) begin
        expect_poison = open_expect[i];
        if (line_poison_on && line_poisoned)
          expect_poison = open_mask[i];
        if (open_actual[i] != expect_poison)
          fail($sformatf("line %h sector %0d poison %h expected %h", open_tag,
                         open_sectors[i], open_actual[i], expect_poison));
      end
      lines_seen++;
      open = 0;
    endfunction

    // ------------------------------------------------------------------------
    // End of run
    // ------------------------------------------------------------------------
    function void final_check();
      int shown;
      if (open)
        fail($sformatf("line %h ended without last beat", open_tag));
      shown = 0;
      foreach (pending[key]) begin
        if (pending[key].size() == 0)
          continue;
        if (shown < 8)
          fail($sformatf("byte %h still pending (%0d writes, first from port %0d at cycle %0d)",
                         key, pending[key].size(), pending[key][0].part, pending[key][0].cycle));
        shown++;
      end
      if (shown > 8)
        fail($sformatf("%0d more bytes still pending", shown - 8));
    endfunction

  endclass

endpackage
