// =============================================================================
// moire_lookup_miss.sv : miss table, victim choice and fill records
// =============================================================================

module moire_lookup_miss
  import moire_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         generation,

  // search and allocation from the park stage
  input  logic                         search,
  input  logic [LINE_ADDR_W-1:0]       search_line,
  input  logic                         search_present,
  input  logic [1:0]                   search_way,
  input  logic [SECTORS-1:0]           search_kept,
  input  logic [SECTORS-1:0]           search_wanted,
  input  logic [WAYS-1:0]              search_empty,
  input  logic [WAYS-1:0]              search_locked,
  output logic                         merge,
  output logic [MISS_ID_W-2:0]         merge_entry,
  output logic                         full,
  output logic                         allocate,
  output logic [MISS_ID_W-2:0]         allocate_entry,
  output logic [1:0]                   allocate_way,

  // READ request contents for the ordered stream
  input  logic [MISS_ID_W-2:0]         read_entry,
  output logic [LINE_ADDR_W-1:0]       read_line,
  output logic [SECTORS-1:0]           read_sectors,

  // fill beats from the fill buffer
  input  logic                         fill_valid,
  input  logic                         fill_slot,
  input  logic [MISS_ID_W-1:0]         fill_id,
  input  logic [1:0]                   fill_sector,
  output logic                         fill_pending,
  output logic                         fill_after,
  output logic                         fill_after_both,
  output logic                         pick_slot,
  output logic [MISS_ID_W-2:0]         pick_entry,
  output logic [1:0]                   pick_sector,
  output logic                         pick_live,
  output logic                         pick_last,
  output logic [SET_W-1:0]             pick_set,
  output logic [1:0]                   pick_way,
  output logic [SECTORS+PTAG_W-1:0]    pick_tag_word,
  input  logic                         fill_issue,

  // last beat decided at edge 3
  input  logic                         complete,
  input  logic [MISS_ID_W-2:0]         complete_entry,
  output logic [1:0]                   complete_way,

  // set queries
  input  logic [SET_W-1:0]             query_set,
  output logic [WAYS-1:0]              query_locked,
  input  logic [SET_W-1:0]             compare_set,
  output logic                         compare_busy,
  output logic [3:0]                   bucket_busy,
  output logic [4:0]                   in_use
);

  localparam int ENTRY_W = MISS_ID_W - 1;

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  logic [MISS_ENTRIES-1:0]                  entry_valid;
  logic [MISS_ENTRIES-1:0][LINE_ADDR_W-1:0] entry_line;
  logic [MISS_ENTRIES-1:0][1:0]             entry_way;
  logic [MISS_ENTRIES-1:0][SECTORS-1:0]     entry_wanted;
  logic [MISS_ENTRIES-1:0][SECTORS-1:0]     entry_kept;
  logic [MISS_ENTRIES-1:0][SECTORS-1:0]     entry_written;

  logic [MISS_ENTRIES-1:0]                  line_match;
  logic [MISS_ENTRIES-1:0]                  query_set_match;
  logic [WAYS-1:0]                          open_ways;
  logic [WAYS-1:0]                          open_empty;
  logic [1:0]                               rotation;
  logic                                     victim_found;
  logic [1:0]                               victim_way;
  logic [SECTORS-1:0]                       allocate_kept;
  logic [ENTRY_W-1:0]                       free_entry;

  // set of each entry
  logic [MISS_ENTRIES-1:0][SET_W-1:0]       entry_set;

  logic [MISS_ENTRIES-1:0][3:0]             entry_bucket;

  for (genvar e = 0; e < MISS_ENTRIES; e++) begin : g_entry_set
    assign entry_set[e]    = entry_line[e][SET_W-1:0];
    assign entry_bucket[e] = {4{entry_valid[e]}} & (4'b0001 << entry_line[e][1:0]);
  end

  always_comb begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      line_match[e]      = entry_valid[e] & (entry_line[e] == search_line);
      query_set_match[e] = entry_valid[e] & (entry_set[e] == query_set);
    end
  end

  always_comb begin
    merge_entry = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      if (line_match[e]) begin
        merge_entry = ENTRY_W'(e);
      end
    end
  end

  assign merge = |line_match;
  assign full  = &entry_valid;

  always_comb begin
    free_entry = '0;
    for (int e = MISS_ENTRIES - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        free_entry = ENTRY_W'(e);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Way locks and victim
  // ---------------------------------------------------------------------------

  // ways owned by live entries, for the set at edge 3
  always_comb begin
    query_locked = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      if (query_set_match[e]) begin
        query_locked[entry_way[e]] = 1'b1;
      end
    end
  end

  assign open_ways  = ~search_locked;
  assign open_empty = open_ways & search_empty;

  // An unlocked invalid way first, otherwise the first unlocked way from a
  // rotating start.
  always_comb begin
    victim_found = |open_ways;
    victim_way   = '0;
    for (int i = WAYS - 1; i >= 0; i--) begin
      if (open_ways[2'(rotation + 2'(i))]) begin
        victim_way = 2'(rotation + 2'(i));
      end
    end
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (open_empty[w]) begin
        victim_way = 2'(w);
      end
    end
  end

  // A present line keeps its own way and valid sectors.
  assign allocate_way  = search_present ? search_way  : victim_way;
  assign allocate_kept = search_present ? search_kept : '0;
  assign allocate      = search & !merge & !full
                       & (search_present ? !search_locked[search_way] : victim_found);
  assign allocate_entry = free_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotation <= '0;
    end else if (allocate & !search_present) begin
      rotation <= rotation + 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Fill records
  // ---------------------------------------------------------------------------

  logic [FILL_SLOTS-1:0]                record_valid;
  logic [FILL_SLOTS-1:0][MISS_ID_W-1:0] record_id;
  logic [FILL_SLOTS-1:0][1:0]           record_sector;
  logic [MISS_ID_W-1:0]                 pick_id;
  logic [ENTRY_W-1:0]                   pick_index;
  logic [LINE_ADDR_W-1:0]               pick_line;
  logic [SECTORS-1:0]                   pick_wanted;
  logic [SECTORS-1:0]                   pick_written;
  logic [SECTORS-1:0]                   pick_kept;
  logic [SECTORS-1:0]                   pick_bit;

  assign fill_pending = |record_valid;

  // Records left after this edge, for the port's slot claims. A beat that
  // arrives at this edge is claimed one cycle later, since the fill port's
  // timing leaves no room for it here.
  logic [FILL_SLOTS-1:0] record_left;

  for (genvar s = 0; s < FILL_SLOTS; s++) begin : g_record_left
    assign record_left[s] = record_valid[s] & !(fill_issue & (pick_slot == 1'(s)));
  end

  assign fill_after      = |record_left;
  assign fill_after_both = &record_left;
  assign pick_slot    = !record_valid[0];
  assign pick_id      = record_id[pick_slot];
  assign pick_index   = pick_id[ENTRY_W-1:0];
  assign pick_entry   = pick_index;
  assign pick_sector  = record_sector[pick_slot];
  assign pick_line    = entry_line[pick_index];
  assign pick_wanted  = entry_wanted[pick_index];
  assign pick_written = entry_written[pick_index];
  assign pick_kept    = entry_kept[pick_index];
  assign pick_bit     = SECTORS'(1) << pick_sector;
  assign pick_set     = pick_line[SET_W-1:0];
  assign pick_way     = entry_way[pick_index];

  // A beat of another generation, or one that the entry does not wait for,
  // passes through with an empty sector mask to free its buffer slot.
  assign pick_live = (pick_id[MISS_ID_W-1] == generation)
                   & entry_valid[pick_index]
                   & ((pick_wanted & ~pick_written & pick_bit) != '0);

  assign pick_last     = ((pick_written | pick_bit) & pick_wanted) == pick_wanted;
  assign pick_tag_word = {pick_kept | pick_written | pick_bit, pick_line[LINE_ADDR_W-1:SET_W]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= '0;
    end else begin
      for (int s = 0; s < FILL_SLOTS; s++) begin
        if (fill_valid && (fill_slot == 1'(s))) begin
          record_valid[s] <= 1'b1;
        end else if (fill_issue && (pick_slot == 1'(s))) begin
          record_valid[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < FILL_SLOTS; s++) begin
      if (fill_valid && (fill_slot == 1'(s))) begin
        record_id[s]     <= fill_id;
        record_sector[s] <= fill_sector;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entry updates
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        if (allocate && (free_entry == ENTRY_W'(e))) begin
          entry_valid[e] <= 1'b1;
        end else if (complete && (complete_entry == ENTRY_W'(e))) begin
          entry_valid[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      if (allocate && (free_entry == ENTRY_W'(e))) begin
        entry_line[e]    <= search_line;
        entry_way[e]     <= allocate_way;
        entry_kept[e]    <= allocate_kept;
        entry_wanted[e]  <= search_wanted & ~allocate_kept;
        entry_written[e] <= '0;
      end else if (fill_issue && pick_live && (pick_index == ENTRY_W'(e))) begin
        entry_written[e] <= pick_written | pick_bit;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read side and queries
  // ---------------------------------------------------------------------------

  assign read_line    = entry_line[read_entry];
  assign read_sectors = entry_wanted[read_entry];
  assign complete_way = entry_way[complete_entry];

  always_comb begin
    compare_busy = 1'b0;
    bucket_busy  = '0;
    in_use       = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      compare_busy = compare_busy | (entry_valid[e] & (entry_set[e] == compare_set));
      bucket_busy  = bucket_busy | entry_bucket[e];
      in_use       = in_use + 5'(entry_valid[e]);
    end
  end

endmodule
