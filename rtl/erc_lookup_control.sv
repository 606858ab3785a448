// Lookup control

module erc_lookup_control (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              lkp_valid,
  output logic              lkp_ready,
  input  logic [63:0]       lkp_data,

  input  logic              enable,
  input  logic [15:0][31:0] table_base,

  input  logic              flush_request,
  output logic              flush_busy,
  output logic              walk_active,
  output logic              lookup_busy,

  output logic              accept_valid,
  output logic [3:0]        accept_table,
  output logic [15:0]       accept_bag,
  output logic              accept_last,
  input  logic              accept_ready,
  input  logic              accept_bank,

  output logic              lookup_done_valid,
  output logic              lookup_done_bank,
  output logic              lookup_done_last,
  output logic              lookup_done_queued,
  output logic              row_read_valid,
  output logic              row_read_bank,
  output logic              row_read_replay,
  output logic              row_read_error,
  input  logic              row_allow_next,

  output logic              read_request_valid,
  input  logic              read_request_ready,
  output logic [39:0]       read_request_address,
  output logic [3:0]        read_request_entry,

  input  logic              commit_request,
  input  logic [3:0]        commit_entry,
  input  logic              commit_error,
  output logic              commit_grant,

  output logic              access_read,
  output logic              access_write,
  output logic [6:0]        access_set,
  output logic [1:0]        access_way,

  output logic              event_hit,
  output logic              event_miss,
  output logic              event_merge
);

  localparam int REPLAY_DEPTH = erc_pkg::REPLAY_DEPTH;
  localparam int MISS_ENTRIES = erc_pkg::MISS_ENTRIES;

  logic              ready_q;
  logic              accept;

  logic              c0_valid_q;
  logic [35:0]       c0_key_q;
  logic [31:0]       c0_base_q;
  logic              c0_last_q;
  logic              c0_bank_q;
  logic              c0_to_hold;

  logic              hold_valid_q;
  logic [35:0]       hold_key_q;
  logic [31:0]       hold_base_q;
  logic              hold_last_q;
  logic              hold_bank_q;

  logic              c1_valid;
  logic [35:0]       c1_key;
  logic [6:0]        c1_set;
  logic [31:0]       c1_base;
  logic              c1_last;
  logic              c1_bank;
  logic [1:0]        c1_count;

  logic              slot_lookup_q;
  logic              slot_replay_q;
  logic              slot_commit_q;
  logic [6:0]        slot_set_q;
  logic [1:0]        slot_way_q;

  logic [35:0]       c2_key_q;
  logic [31:0]       c2_base_q;
  logic              c2_last_q;
  logic              c2_bank_q;
  logic              c2_merge_q;
  logic [3:0]        c2_merge_entry_q;
  logic [3:0]        c2_locked_q;
  logic [2:0]        c2_lru_q;

  logic [3:0]        replay_entry_q;
  logic              replay_bank_q;
  logic              replay_error_q;
  logic [3:0]        commit_entry_q;
  logic              commit_error_q;

  logic              commit_go;
  logic              replay_go;
  logic              lookup_go;
  logic              head_committed;
  logic              head_error;
  logic              set_written;
  logic              probe_wait;

  logic [3:0]        tag_hit;
  logic [3:0]        tag_present;
  logic              hit_any;
  logic [1:0]        hit_way;
  logic              lookup_hit;
  logic              lookup_merge;
  logic              lookup_allocate;
  logic              lookup_queued;
  logic [1:0]        victim_way;

  logic              probe_match;
  logic [3:0]        probe_entry;
  logic [3:0]        probe_locked;
  logic [3:0]        allocate_entry;
  logic [6:0]        replay_select_set;
  logic [1:0]        replay_select_way;
  logic              replay_select_committed;
  logic              replay_select_error;
  logic [6:0]        commit_select_set;
  logic [1:0]        commit_select_way;
  logic [4:0]        live_count;
  logic [2:0]        c1_lru;

  logic              head_valid;
  logic [3:0]        head_entry;
  logic              head_bank;
  logic [7:0]        replay_used;

  logic              tag_write;
  logic              push_q;
  logic [3:0]        push_entry_q;
  logic              push_bank_q;
  logic              request_valid_q;
  logic [31:0]       request_address_q;
  logic [3:0]        request_entry_q;
  logic              event_hit_q;
  logic              event_miss_q;
  logic              event_merge_q;

  logic              walk_q;
  logic [6:0]        walk_set_q;
  logic              flush_pending_q;
  logic              flush_walk_q;
  logic              idle;

  logic [2:0]        in_flight;
  logic [4:0]        miss_need;
  logic [8:0]        replay_need;
  logic              c0_room;
  logic              miss_room;
  logic              replay_room;
  logic              ready_next;
  logic              unused_inputs;

  // Register the accepted lookup in C0

  assign accept = lkp_valid & lkp_ready;
  assign lkp_ready = ready_q & accept_ready;

  assign accept_valid = accept;
  assign accept_table = lkp_data[35:32];
  assign accept_bag = lkp_data[51:36];
  assign accept_last = lkp_data[52];

  always_ff @(posedge clk) begin
    if (accept) begin
      c0_key_q <= lkp_data[35:0];
      c0_last_q <= lkp_data[52];
      c0_bank_q <= accept_bank;
      c0_base_q <= table_base[lkp_data[35:32]];
    end
  end

  // Read the tags and probe the miss table in C1
  // A lookup that does not get the next C2 slot moves from C0 to the hold register, which
  // keeps C0 free for the lookup that the registered lkp_ready may still admit. The older
  // lookup, in hold, goes first.

  assign c1_valid = hold_valid_q | c0_valid_q;
  assign c1_key = hold_valid_q ? hold_key_q : c0_key_q;
  assign c1_base = hold_valid_q ? hold_base_q : c0_base_q;
  assign c1_last = hold_valid_q ? hold_last_q : c0_last_q;
  assign c1_bank = hold_valid_q ? hold_bank_q : c0_bank_q;
  assign c1_set = c1_key[6:0] ^ {c1_key[35:32], 3'b000};
  assign c1_count = {1'b0, hold_valid_q} + {1'b0, c0_valid_q};

  assign c0_to_hold = c0_valid_q & (hold_valid_q ? lookup_go : ~lookup_go);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c0_valid_q <= 1'b0;
      hold_valid_q <= 1'b0;
    end else begin
      if (accept) begin
        c0_valid_q <= 1'b1;
      end else if (c0_to_hold || (!hold_valid_q && lookup_go)) begin
        c0_valid_q <= 1'b0;
      end
      if (c0_to_hold) begin
        hold_valid_q <= 1'b1;
      end else if (lookup_go) begin
        hold_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (c0_to_hold) begin
      hold_key_q <= c0_key_q;
      hold_base_q <= c0_base_q;
      hold_last_q <= c0_last_q;
      hold_bank_q <= c0_bank_q;
    end
  end

  // Hold the lookup for a cycle when C2 allocates in its set
  // Its tag read and probe then miss the new entry and its tag, so both are repeated in the
  // next cycle. Forwarding them instead would put the probe's match and lock logic behind
  // the tag compare, in front of the grant. A failed commit also writes the tags, but no
  // lookup takes the slot after a commit.
  assign set_written = slot_lookup_q & ~hit_any & ~c2_merge_q & (slot_set_q == c1_set);

  assign probe_wait = !probe_match && (&probe_locked);

  // Grant the next C2 slot to a commit, then a replay, then a lookup
  // A replay may take the slot right after its entry's commit. The committed entry's first
  // replay is then always eligible, so no lookup ever takes the slot after a commit, and the
  // probe needs no forwarding of commits.
  assign head_committed = replay_select_committed | (slot_commit_q && commit_entry_q == head_entry);
  assign head_error = replay_select_error | (slot_commit_q && commit_entry_q == head_entry && commit_error_q);

  assign commit_go = commit_request & ~slot_commit_q;
  assign replay_go = ~commit_go & head_valid & head_committed & row_allow_next;
  assign lookup_go = ~commit_go & ~replay_go & c1_valid & row_allow_next & ~probe_wait & ~set_written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_lookup_q <= 1'b0;
      slot_replay_q <= 1'b0;
      slot_commit_q <= 1'b0;
      slot_set_q <= '0;
      slot_way_q <= '0;
    end else begin
      slot_lookup_q <= lookup_go;
      slot_replay_q <= replay_go;
      slot_commit_q <= commit_go;
      if (commit_go) begin
        slot_set_q <= commit_select_set;
        slot_way_q <= commit_select_way;
      end else if (replay_go) begin
        slot_set_q <= replay_select_set;
        slot_way_q <= replay_select_way;
      end else if (lookup_go) begin
        slot_set_q <= c1_set;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_go) begin
      c2_key_q <= c1_key;
      c2_base_q <= c1_base;
      c2_last_q <= c1_last;
      c2_bank_q <= c1_bank;
      c2_merge_q <= probe_match;
      c2_merge_entry_q <= probe_entry;
      c2_locked_q <= probe_locked;
      c2_lru_q <= c1_lru;
    end
    if (replay_go) begin
      replay_entry_q <= head_entry;
      replay_bank_q <= head_bank;
      replay_error_q <= head_error;
    end
    if (commit_go) begin
      commit_entry_q <= commit_entry;
      commit_error_q <= commit_error;
    end
  end

  // Compare the tags and drive the columns in C2

  assign hit_any = |tag_hit;
  assign hit_way = {tag_hit[2] | tag_hit[3], tag_hit[1] | tag_hit[3]};

  // A merge also hits its own tag, written at allocation, so the merge flag wins
  assign lookup_hit = slot_lookup_q & hit_any & ~c2_merge_q;
  assign lookup_merge = slot_lookup_q & c2_merge_q;
  assign lookup_allocate = slot_lookup_q & ~hit_any & ~c2_merge_q;
  assign lookup_queued = c2_merge_q | ~hit_any;

  // Keep the way path to compare, select and one 2:1 choice
  assign access_read = lookup_hit | slot_replay_q;
  assign access_write = slot_commit_q;
  assign access_set = slot_set_q;
  assign access_way = slot_lookup_q ? hit_way : slot_way_q;

  assign commit_grant = slot_commit_q;

  assign lookup_done_valid = slot_lookup_q;
  assign lookup_done_bank = c2_bank_q;
  assign lookup_done_last = c2_last_q;
  assign lookup_done_queued = lookup_queued;

  assign row_read_valid = access_read;
  assign row_read_bank = slot_replay_q ? replay_bank_q : c2_bank_q;
  assign row_read_replay = slot_replay_q;
  assign row_read_error = slot_replay_q & replay_error_q;

  // Write a new tag at allocation and clear it at a failed commit
  assign tag_write = lookup_allocate | (slot_commit_q & commit_error_q);

  erc_tag_array u_tag_array (
    .clk          (clk),
    .read_enable  (c1_valid),
    .read_set     (c1_set),
    .compare_tag  ({c2_key_q[35:32], c2_key_q[31:7]}),
    .hit          (tag_hit),
    .present      (tag_present),
    .write_enable (walk_q | tag_write),
    .write_all    (walk_q),
    .write_set    (walk_q ? walk_set_q : slot_set_q),
    .write_way    (slot_lookup_q ? victim_way : slot_way_q),
    .write_valid  (slot_lookup_q),
    .write_tag    ({c2_key_q[35:32], c2_key_q[31:7]})
  );

  erc_pseudo_lru u_pseudo_lru (
    .clk            (clk),
    .rst_n          (rst_n),
    .read_set       (c1_set),
    .read_state     (c1_lru),
    .update_enable  (lookup_hit | lookup_allocate),
    .update_set     (slot_set_q),
    .update_way     (lookup_hit ? hit_way : victim_way),
    .choose_state   (c2_lru_q),
    .choose_locked  (c2_locked_q),
    .choose_present (tag_present),
    .choose_way     (victim_way)
  );

  erc_miss_table u_miss_table (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .probe_tag               (c1_key[35:7]),
    .probe_set               (c1_set),
    .probe_match             (probe_match),
    .probe_entry             (probe_entry),
    .probe_locked            (probe_locked),
    .allocate_enable         (lookup_allocate),
    .allocate_key            (c2_key_q),
    .allocate_way            (victim_way),
    .allocate_entry          (allocate_entry),
    .merge_enable            (lookup_merge),
    .merge_entry             (c2_merge_entry_q),
    .commit_enable           (slot_commit_q),
    .commit_entry            (commit_entry_q),
    .commit_error            (commit_error_q),
    .replay_enable           (slot_replay_q),
    .replay_entry            (replay_entry_q),
    .replay_select           (head_entry),
    .replay_select_set       (replay_select_set),
    .replay_select_way       (replay_select_way),
    .replay_select_committed (replay_select_committed),
    .replay_select_error     (replay_select_error),
    .commit_select           (commit_entry),
    .commit_select_set       (commit_select_set),
    .commit_select_way       (commit_select_way),
    .live_count              (live_count)
  );

  erc_replay_queue u_replay_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .push_enable  (push_q),
    .push_entry   (push_entry_q),
    .push_bank    (push_bank_q),
    .pop          (replay_go),
    .head_valid   (head_valid),
    .head_entry   (head_entry),
    .head_bank    (head_bank),
    .used         (replay_used)
  );

  // Register the C2 results

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_q <= 1'b0;
      event_hit_q <= 1'b0;
      event_miss_q <= 1'b0;
      event_merge_q <= 1'b0;
    end else begin
      push_q <= slot_lookup_q & lookup_queued;
      event_hit_q <= lookup_hit;
      event_miss_q <= lookup_allocate;
      event_merge_q <= lookup_merge;
    end
  end

  always_ff @(posedge clk) begin
    push_entry_q <= c2_merge_q ? c2_merge_entry_q : allocate_entry;
    push_bank_q <= c2_bank_q;
  end

  // Issue the read of a new entry
  // The fill master takes a request every cycle while 16 or fewer reads are live, and a
  // miss entry outlives its read, so one request register is enough.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
    end else if (lookup_allocate) begin
      request_valid_q <= 1'b1;
    end else if (read_request_ready) begin
      request_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_allocate) begin
      request_address_q <= c2_base_q + c2_key_q[31:0];
      request_entry_q <= allocate_entry;
    end
  end

  assign read_request_valid = request_valid_q;
  assign read_request_address = {request_address_q, 8'h00};
  assign read_request_entry = request_entry_q;

  assign event_hit = event_hit_q;
  assign event_miss = event_miss_q;
  assign event_merge = event_merge_q;

  // Walk the sets after reset and for a flush

  assign idle = !ready_q && !c1_valid && !slot_lookup_q
              && !slot_replay_q && !slot_commit_q && live_count == 5'd0 && !push_q
              && !request_valid_q;

  // Start a flush walk once nothing is inside
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_q <= 1'b1;
      walk_set_q <= '0;
      flush_pending_q <= 1'b0;
      flush_walk_q <= 1'b0;
    end else if (walk_q) begin
      walk_set_q <= walk_set_q + 7'd1;
      if (walk_set_q == 7'd127) begin
        walk_q <= 1'b0;
        flush_walk_q <= 1'b0;
      end
      if (flush_request) begin
        flush_pending_q <= 1'b1;
      end
    end else if (flush_pending_q && idle) begin
      walk_q <= 1'b1;
      flush_walk_q <= 1'b1;
      flush_pending_q <= 1'b0;
    end else if (flush_request) begin
      flush_pending_q <= 1'b1;
    end
  end

  assign walk_active = walk_q;
  assign flush_busy = flush_pending_q | flush_walk_q;
  assign lookup_busy = c1_valid || slot_lookup_q || slot_replay_q
                     || slot_commit_q || live_count != 5'd0 || push_q || request_valid_q;

  // Admit a lookup only with room for every lookup in flight
  // In flight are the lookups in C0, hold and C2 and one that may be accepted in this
  // cycle, because each may still take a miss entry and a replay word.
  assign in_flight = {1'b0, c1_count} + {2'b0, slot_lookup_q} + {2'b0, ready_q};
  assign miss_need = {2'b0, in_flight} + 5'd1;
  assign replay_need = {6'b0, in_flight} + 9'd1;

  assign c0_room = ({1'b0, c1_count} + {2'b0, ready_q}) <= (3'd1 + {2'b0, lookup_go});
  assign miss_room = ({1'b0, live_count} + {1'b0, miss_need}) <= 6'(MISS_ENTRIES);
  assign replay_room = ({1'b0, replay_used} + {9'b0, push_q} + {1'b0, replay_need}) <= 10'(REPLAY_DEPTH);

  assign ready_next = enable & ~walk_q & ~flush_pending_q & ~flush_request
                    & c0_room & miss_room & replay_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  // Ignore lookup bits 63:53
  assign unused_inputs = ^lkp_data[63:53];

endmodule
