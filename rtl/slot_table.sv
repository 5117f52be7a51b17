// Return-buffer slot table: one slot per miss entry, its state across resets, and the transfer choice.
module slot_table
  import vqc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                full_rst_n,
  input  logic                                accept,         // a read was accepted on the last edge
  input  logic [SLOT_W-1:0]                   accept_slot,
  input  logic                                return_valid,
  input  logic [SLOT_W-1:0]                   return_slot,
  input  logic [SLICE_COUNT-1:0]              credit_ok,
  output logic                                pick_next,      // a slot is picked on this edge
  output logic                                pick_valid,
  output logic [SLOT_W-1:0]                   pick_slot,
  output logic                                stale,          // a slot waits for a return from before a core reset
  output logic                                idle
);

  localparam int SLOTS = 1 << SLOT_W;
  localparam int ENTRIES = 1 << ENTRY_W;

  // A read enters the table when the record memory accepts it; one still in the port registers
  // is cleared with them by a reset. The high bit of a state is a read outstanding at the record
  // memory and the low bit a live miss entry behind the slot, a code that synthesis maps into
  // less logic than the states counted in order.
  typedef enum logic [1:0] {
    FREE     = 2'b00,
    ACCEPTED = 2'b11,
    RETURNED = 2'b01,
    STALE    = 2'b10
  } slot_state_t;

  slot_state_t [SLOTS-1:0]               state_q;
  logic                                  pick_valid_q;
  logic [SLOT_W-1:0]                     pick_slot_q;
  logic [SLICE_COUNT-1:0][ENTRY_W-1:0]   last_entry_q;
  logic                                  stale_q;

  logic [SLOTS-1:0]                      returned;
  logic [SLOTS-1:0]                      free;
  logic [SLOTS-1:0]                      waiting;
  logic [SLICE_COUNT-1:0]                slice_request;
  logic [SLICE_COUNT-1:0]                slice_grant;
  logic [1:0]                            chosen_slice;
  logic [ENTRIES-1:0]                    members;
  logic [ENTRIES-1:0]                    after_last;
  logic                                  later_found;
  logic [ENTRY_W-1:0]                    later_entry;
  logic [ENTRY_W-1:0]                    first_entry;
  logic [ENTRY_W-1:0]                    chosen_entry;

  // SLOT STATES
  // A core reset keeps the table: a read that the record memory holds turns stale and its
  // return is dropped later; every other slot is freed. Only the full reset clears it.
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic accepting;
    logic returning;
    logic leaving;

    assign accepting = accept && accept_slot == SLOT_W'(i);
    assign returning = return_valid && return_slot == SLOT_W'(i);
    assign leaving = pick_valid_q && pick_slot_q == SLOT_W'(i);

    always_ff @(posedge clk) begin
      if (!full_rst_n) begin
        state_q[i] <= FREE;
      end else if (!rst_n) begin
        case (state_q[i])
          FREE:     state_q[i] <= accepting ? STALE : FREE;
          ACCEPTED: state_q[i] <= returning ? FREE : STALE;
          RETURNED: state_q[i] <= FREE;
          default:  state_q[i] <= returning ? FREE : STALE;
        endcase
      end else begin
        case (state_q[i])
          FREE:     state_q[i] <= accepting ? ACCEPTED : FREE;
          ACCEPTED: state_q[i] <= returning ? RETURNED : ACCEPTED;
          RETURNED: state_q[i] <= leaving ? FREE : RETURNED;
          default:  state_q[i] <= returning ? FREE : STALE;
        endcase
      end
    end

    assign returned[i] = state_q[i] == RETURNED && !leaving;
    assign free[i] = state_q[i] == FREE;
    assign waiting[i] = state_q[i] == STALE;
  end

  // STALE SLOTS
  // The update ports stay closed while a slot is stale, so no miss entry asks for a slot that
  // still waits for its old return. The flag is registered off the 128 slots, and a core reset
  // lasts long enough for it to rise before the ports could open.
  always_ff @(posedge clk) begin
    stale_q <= |waiting;
  end

  assign stale = stale_q;

  // TRANSFER CHOICE
  // Slices with a returned record and a return credit take turns; inside a slice the entries
  // take turns, starting after the one sent last.
  for (genvar s = 0; s < SLICE_COUNT; s++) begin : g_slice
    assign slice_request[s] = |returned[s*ENTRIES +: ENTRIES] & credit_ok[s];
  end

  slice_round_robin u_slice_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (slice_request),
    .advance     (|slice_request),
    .grant       (slice_grant),
    .grant_index (chosen_slice)
  );

  assign members = returned[chosen_slice*ENTRIES +: ENTRIES];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_after
    assign after_last[e] = members[e] && ENTRY_W'(e) > last_entry_q[chosen_slice];
  end

  find_first_set #(
    .WIDTH (ENTRIES)
  ) u_later_finder (
    .request (after_last),
    .found   (later_found),
    .index   (later_entry)
  );

  find_first_set #(
    .WIDTH (ENTRIES)
  ) u_first_finder (
    .request (members),
    .found   (),
    .index   (first_entry)
  );

  assign chosen_entry = later_found ? later_entry : first_entry;
  assign pick_next = |slice_grant;

  // The entry sent last is noted one edge after its pick, off the pick path; the pick in between
  // cannot take it again, since it is leaving.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid_q <= 1'b0;
      last_entry_q <= '0;
    end else begin
      pick_valid_q <= pick_next;
      if (pick_valid_q) begin
        last_entry_q[pick_slot_q[SLOT_W-1 -: 2]] <= pick_slot_q[ENTRY_W-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    pick_slot_q <= {chosen_slice, chosen_entry};
  end

  assign pick_valid = pick_valid_q;
  assign pick_slot = pick_slot_q;
  assign idle = &free;

endmodule
