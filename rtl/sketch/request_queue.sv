// Bank request queue

module request_queue
  import skew_partitioner_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic [LANES-1:0]                      push_valid,
  input  logic [LANES-1:0][5:0]                 push_word,
  input  logic [LANES-1:0][1:0]                 push_slot,
  input  logic [LANES-1:0][TAG_BITS-1:0]        push_tag,
  input  logic [LANES-1:0][LANES-1:0]           push_same_word,
  input  logic                                  pop,
  output logic                                  head_valid,
  output logic [5:0]                            head_word,
  output logic [LANES-1:0]                      head_lane_valid,
  output logic [LANES-1:0][1:0]                 head_slot,
  output logic [LANES-1:0][TAG_BITS-1:0]        head_tag,
  output logic [$clog2(QUEUE_DEPTH+1)-1:0]      free_entries,
  output logic                                  empty
);

  localparam int DEPTH = QUEUE_DEPTH;
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int OCCUPANCY_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][LANES-1:0]                  lane_valid;
  logic [DEPTH-1:0]                             latest;
  logic [DEPTH-1:0][5:0]                        word;
  logic [LANES-1:0][DEPTH-1:0][1:0]             slot;
  logic [LANES-1:0][DEPTH-1:0][TAG_BITS-1:0]    tag;
  logic [INDEX_BITS-1:0]                        head;
  logic [INDEX_BITS-1:0]                        tail;
  logic [OCCUPANCY_BITS-1:0]                    occupancy;

  logic [DEPTH-1:0]                             entry_valid;
  logic [DEPTH-1:0]                             head_select;
  logic [LANES-1:0][DEPTH-1:0]                  lane_present;
  logic [LANES-1:0][DEPTH-1:0]                  hit;
  logic [LANES-1:0]                             blocked;
  logic [LANES-1:0]                             created_before;
  logic [LANES-1:0]                             create;
  logic [LANES-1:0]                             merge_existing;
  logic [LANES:0][2:0]                          create_offset;
  logic [LANES-1:0][DEPTH-1:0]                  new_select;
  logic [DEPTH-1:0][LANES-1:0]                  write_lane;
  logic [DEPTH-1:0]                             write_word;
  logic [DEPTH-1:0][5:0]                        new_word;
  logic [DEPTH-1:0]                             write_entry;
  logic [DEPTH-1:0]                             clear_latest;
  logic [DEPTH-1:0]                             entry_clk;
  logic [OCCUPANCY_BITS-1:0]                    create_count;
  logic [OCCUPANCY_BITS-1:0]                    occupancy_next;

  function automatic logic [INDEX_BITS-1:0] wrap_index(input int unsigned position);
    if (position >= DEPTH) begin
      return INDEX_BITS'(position - DEPTH);
    end
    return INDEX_BITS'(position);
  endfunction

  // Entry state
  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_state
    assign entry_valid[entry] = |lane_valid[entry];
    assign head_select[entry] = (head == INDEX_BITS'(entry));
    for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
      assign lane_present[lane][entry] = lane_valid[entry][lane];
    end
  end

  // Find the newest entry of each pushed word
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_match
    for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
      assign hit[lane][entry] = push_valid[lane] & entry_valid[entry] & latest[entry] & (word[entry] == push_word[lane]);
    end
    assign blocked[lane] = ~(|hit[lane]) | (|(hit[lane] & lane_present[lane]));
  end

  // Merge or create, in lane order
  // A lane blocked from the newest entry of its word (none exists, or it
  // already holds a request of that lane) starts a new entry, and later
  // lanes of the same word merge into that new entry.
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_order
    logic [LANES-1:0] earlier_blocked;
    for (genvar earlier = 0; earlier < LANES; earlier++) begin : gen_earlier
      assign earlier_blocked[earlier] = (earlier < lane) & push_same_word[lane][earlier] & push_valid[earlier] & blocked[earlier];
    end
    assign created_before[lane] = |earlier_blocked;
    assign create[lane] = push_valid[lane] & blocked[lane] & ~created_before[lane];
    assign merge_existing[lane] = push_valid[lane] & ~blocked[lane] & ~created_before[lane];
  end

  // Place new entries at the tail
  assign create_offset[0] = '0;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_place
    logic [INDEX_BITS-1:0] position;
    assign create_offset[lane+1] = create_offset[lane] + 3'(create[lane]);
    assign position = wrap_index(int'(tail) + int'(create_offset[lane]));
    for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
      assign new_select[lane][entry] = create[lane] & (position == INDEX_BITS'(entry));
    end
  end

  assign create_count = OCCUPANCY_BITS'(create_offset[LANES]);

  // Entry fields written by each lane
  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_write
    logic [LANES-1:0] created_here;
    logic [LANES-1:0] created_replaced;
    logic [LANES-1:0][5:0] candidate_word;
    logic [5:0]            created_word;

    for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
      logic [LANES-1:0] joins;
      for (genvar earlier = 0; earlier < LANES; earlier++) begin : gen_earlier
        assign joins[earlier] = (earlier < lane) & push_valid[lane] & push_same_word[lane][earlier] & new_select[earlier][entry];
      end
      assign write_lane[entry][lane] = (merge_existing[lane] & hit[lane][entry]) | new_select[lane][entry] | (|joins);
      assign created_here[lane] = new_select[lane][entry];
      assign created_replaced[lane] = create[lane] & hit[lane][entry];
      assign candidate_word[lane] = push_word[lane] & {6{new_select[lane][entry]}};
    end

    assign write_word[entry] = |created_here;
    assign clear_latest[entry] = |created_replaced;
    assign write_entry[entry] = |write_lane[entry];

    always_comb begin
      created_word = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        created_word = created_word | candidate_word[lane];
      end
    end

    assign new_word[entry] = created_word;
  end

  // Head with this cycle's merges
  // A request merged into the head leaves with it when the head is popped
  // in the same cycle, so the pop checks return slots for merged lanes too.
  assign head_valid = |(entry_valid & head_select);

  always_comb begin
    head_word = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_word = head_word | (word[entry] & {6{head_select[entry]}});
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_head
    logic                merged;
    logic [1:0]          stored_slot;
    logic [TAG_BITS-1:0] stored_tag;

    always_comb begin
      stored_slot = '0;
      stored_tag = '0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        stored_slot = stored_slot | (slot[lane][entry] & {2{head_select[entry]}});
        stored_tag = stored_tag | (tag[lane][entry] & {TAG_BITS{head_select[entry]}});
      end
    end

    assign merged = merge_existing[lane] & (|(hit[lane] & head_select));
    assign head_lane_valid[lane] = (|(lane_present[lane] & head_select)) | merged;
    assign head_slot[lane] = merged ? push_slot[lane] : stored_slot;
    assign head_tag[lane] = merged ? push_tag[lane] : stored_tag;
  end

  // Entry storage
  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic [5:0] stored_word;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_valid[entry] <= '0;
      end else if (pop && head_select[entry]) begin
        lane_valid[entry] <= '0;
      end else begin
        lane_valid[entry] <= lane_valid[entry] | write_lane[entry];
      end
    end

    always_ff @(posedge clk) begin
      if (write_word[entry]) begin
        latest[entry] <= 1'b1;
      end else if (clear_latest[entry]) begin
        latest[entry] <= 1'b0;
      end
    end

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (write_entry[entry]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      if (write_word[entry]) begin
        stored_word <= new_word[entry];
      end
    end

    assign word[entry] = stored_word;

    for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
      logic [1:0]          stored_slot;
      logic [TAG_BITS-1:0] stored_tag;

      always_ff @(posedge entry_clk[entry]) begin
        if (write_lane[entry][lane]) begin
          stored_slot <= push_slot[lane];
          stored_tag <= push_tag[lane];
        end
      end

      assign slot[lane][entry] = stored_slot;
      assign tag[lane][entry] = stored_tag;
    end
  end

  // Pointers and occupancy
  assign occupancy_next = occupancy + create_count - OCCUPANCY_BITS'(pop);
  assign free_entries = OCCUPANCY_BITS'(DEPTH) - occupancy_next;
  assign empty = (occupancy == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      occupancy <= '0;
    end else begin
      if (pop) begin
        head <= wrap_index(int'(head) + 1);
      end
      tail <= wrap_index(int'(tail) + int'(create_count));
      occupancy <= occupancy_next;
    end
  end

endmodule
