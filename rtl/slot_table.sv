// Return-buffer slot table: allocation for reads, returns, transfer choice and stale slots.
module slot_table
  import vqc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        full_rst_n,
  input  logic                        alloc,
  input  logic [1:0]                  alloc_slice,
  input  logic [ENTRY_W-1:0]          alloc_entry,
  output logic                        free_any,
  output logic [SLOT_W-1:0]           free_slot,
  input  logic [1:0]                  unsent_valid,   // reads held in the port register and its skid
  input  logic [1:0][SLOT_W-1:0]      unsent_slot,
  input  logic                        return_valid,
  input  logic [SLOT_W-1:0]           return_slot,
  input  logic [SLICE_COUNT-1:0]      credit_ok,
  output logic                        pick_next,      // a slot is picked on this edge
  output logic                        pick_valid,
  output logic [SLOT_W-1:0]           pick_slot,
  output logic [1:0]                  pick_slice,
  output logic [ENTRY_W-1:0]          pick_entry,
  output logic                        idle
);

  localparam int SLOTS = 1 << SLOT_W;
  localparam int GROUP_W = 3;
  localparam int GROUP_SIZE = 1 << GROUP_W;
  localparam int GROUPS = SLOTS / GROUP_SIZE;
  localparam int GROUP_INDEX_W = SLOT_W - GROUP_W;

  typedef enum logic [1:0] {
    FREE     = 2'd0,
    BUSY     = 2'd1,
    RETURNED = 2'd2,
    STALE    = 2'd3
  } slot_state_t;

  slot_state_t [SLOTS-1:0]              state_q;
  logic [SLOTS-1:0][1:0]                slice_q;
  logic [SLOTS-1:0][ENTRY_W-1:0]        entry_q;
  logic                                 pick_valid_q;
  logic [SLOT_W-1:0]                    pick_slot_q;
  logic [GROUP_INDEX_W-1:0]             last_group_q;

  logic [SLOTS-1:0]                     free;
  logic [SLOTS-1:0]                     eligible;
  logic [GROUPS-1:0]                    group_request;
  logic [GROUPS-1:0]                    group_later;
  logic                                 later_found;
  logic [GROUP_INDEX_W-1:0]             later_group;
  logic                                 any_found;
  logic [GROUP_INDEX_W-1:0]             any_group;
  logic [GROUP_INDEX_W-1:0]             chosen_group;
  logic [GROUP_SIZE-1:0]                members;
  logic [GROUP_W-1:0]                   member;

  // ALLOCATION
  for (genvar i = 0; i < SLOTS; i++) begin : g_free
    assign free[i] = state_q[i] == FREE;
  end

  find_first_set #(
    .WIDTH (SLOTS)
  ) u_free_finder (
    .request (free),
    .found   (free_any),
    .index   (free_slot)
  );

  // SLOT STATES
  // A core reset keeps the table: a read that the record memory holds turns stale and its
  // return is dropped later; every other slot is freed. Only the full reset clears it.
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic taken;
    logic returning;
    logic leaving;
    logic unsent;

    assign taken = alloc && free_slot == SLOT_W'(i);
    assign returning = return_valid && return_slot == SLOT_W'(i);
    assign leaving = pick_valid_q && pick_slot_q == SLOT_W'(i);
    assign unsent = (unsent_valid[0] && unsent_slot[0] == SLOT_W'(i))
                  || (unsent_valid[1] && unsent_slot[1] == SLOT_W'(i));

    always_ff @(posedge clk) begin
      if (!full_rst_n) begin
        state_q[i] <= FREE;
      end else if (!rst_n) begin
        case (state_q[i])
          BUSY:     state_q[i] <= (unsent || returning) ? FREE : STALE;
          RETURNED: state_q[i] <= FREE;
          STALE:    state_q[i] <= returning ? FREE : STALE;
          default:  state_q[i] <= FREE;
        endcase
      end else begin
        case (state_q[i])
          FREE:     state_q[i] <= taken ? BUSY : FREE;
          BUSY:     state_q[i] <= returning ? RETURNED : BUSY;
          RETURNED: state_q[i] <= leaving ? FREE : RETURNED;
          default:  state_q[i] <= returning ? FREE : STALE;
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (taken) begin
        slice_q[i] <= alloc_slice;
        entry_q[i] <= alloc_entry;
      end
    end

    assign eligible[i] = state_q[i] == RETURNED && !leaving && credit_ok[slice_q[i]];
  end

  // TRANSFER CHOICE
  // Groups of eight slots take turns, starting after the group served last; inside a group
  // the lowest slot goes first.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign group_request[g] = |eligible[g*GROUP_SIZE +: GROUP_SIZE];
    assign group_later[g] = group_request[g] && GROUP_INDEX_W'(g) > last_group_q;
  end

  find_first_set #(
    .WIDTH (GROUPS)
  ) u_later_finder (
    .request (group_later),
    .found   (later_found),
    .index   (later_group)
  );

  find_first_set #(
    .WIDTH (GROUPS)
  ) u_group_finder (
    .request (group_request),
    .found   (any_found),
    .index   (any_group)
  );

  assign chosen_group = later_found ? later_group : any_group;
  assign members = eligible[chosen_group*GROUP_SIZE +: GROUP_SIZE];

  find_first_set #(
    .WIDTH (GROUP_SIZE)
  ) u_member_finder (
    .request (members),
    .found   (),
    .index   (member)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid_q <= 1'b0;
      last_group_q <= '0;
    end else begin
      pick_valid_q <= any_found;
      if (any_found) begin
        last_group_q <= chosen_group;
      end
    end
  end

  always_ff @(posedge clk) begin
    pick_slot_q <= {chosen_group, member};
  end

  assign pick_next = any_found;
  assign pick_valid = pick_valid_q;
  assign pick_slot = pick_slot_q;
  assign pick_slice = slice_q[pick_slot_q];
  assign pick_entry = entry_q[pick_slot_q];
  assign idle = &free;

endmodule
