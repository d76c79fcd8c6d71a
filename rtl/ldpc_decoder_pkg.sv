// Shared types and constants of the decoder core
package ldpc_decoder_pkg;

  localparam int Z = 256;
  localparam int STATE_BITS = 14;
  localparam int ITERATIONS = 4;
  localparam int LAYERS = 12;
  localparam int BLOCKS = 275;

  // Largest load of one register copy, counted through buffers and inverters: 24 less the
  // scan input of the next flop in its chain. A 2:1 multiplexer takes its select in both
  // polarities, so it counts twice.
  localparam int COPY_LOADS = 23;

  // Items that one copy serves, and the copies that a number of items needs
  function automatic int copy_span(int item_loads);
    return COPY_LOADS / item_loads;
  endfunction

  function automatic int copies_for(int items, int item_loads);
    return (items + copy_span(item_loads) - 1) / copy_span(item_loads);
  endfunction

  // Reset leaves of the decoder: 24 for the controller, port, check-state path, extractor, lane
  // cycles and rotators, then four for each group of eight lanes, sixteen to a branch. The reset
  // tree gives each branch its own unit register, so that the leaves sit at the same depth as
  // every other unit's.
  localparam int RESET_LEAVES_PER_BRANCH = 16;
  localparam int RESET_FIRST_GROUP_LEAF = 24;
  localparam int RESET_LEAVES_PER_GROUP = 4;
  localparam int GROUP_LANES = 8;

  function automatic int reset_branches(int lanes);
    return (RESET_FIRST_GROUP_LEAF + RESET_LEAVES_PER_GROUP * (lanes / GROUP_LANES)
            + RESET_LEAVES_PER_BRANCH - 1) / RESET_LEAVES_PER_BRANCH;
  endfunction

  // Posterior port phases
  localparam logic [1:0] PHASE_READ1 = 2'd0;
  localparam logic [1:0] PHASE_READ2 = 2'd1;
  localparam logic [1:0] PHASE_WRITE = 2'd2;
  localparam logic [1:0] PHASE_LOAD = 2'd3;

  // One block of a pass order in the schedule ROM
  typedef struct packed {
    logic [6:0] column;
    logic [7:0] shift;
    logic [4:0] index;
    logic [7:0] sign_row;
    logic [3:0] layer;
    logic       first;
    logic       last;
  } schedule_entry;

  // Compressed check state: min1, min2, position of the least, sign parity
  typedef struct packed {
    logic [3:0] min1;
    logic [3:0] min2;
    logic [4:0] index;
    logic       parity;
  } check_state;

  localparam check_state STATE_INIT = {4'd15, 4'd15, 5'd0, 1'b0};

  // State rows follow the 138 sign rows of the six layers of one parity
  localparam int STATE_ROW_BASE = 138;

  // Least magnitude among the other edges of a check
  function automatic logic [3:0] other_least(logic [3:0] min1, logic [3:0] min2, logic [4:0] index,
                                             logic [4:0] edge_index);
    return edge_index == index ? min2 : min1;
  endfunction

  // Message magnitude, a least magnitude less the offset of 1
  function automatic logic [3:0] offset_least(logic [3:0] least);
    return least == 4'd0 ? 4'd0 : least - 4'd1;
  endfunction

  // Magnitude of the message of edge k: the other edges' least less the offset of 1
  function automatic logic [3:0] message_magnitude(logic [3:0] min1, logic [3:0] min2, logic [4:0] index,
                                                   logic [4:0] edge_index);
    return offset_least(other_least(min1, min2, index, edge_index));
  endfunction

  // Message as a signed value of -15..15
  function automatic logic [4:0] signed_message(logic [3:0] magnitude, logic negative);
    return negative ? 5'(-{1'b0, magnitude}) : {1'b0, magnitude};
  endfunction

  // Posterior less a signed message, in 7 bits and not clamped
  function automatic logic [6:0] subtract_message(logic [5:0] value, logic [4:0] message);
    return {value[5], value} - {{2{message[4]}}, message};
  endfunction

  // Clamp of a 7-bit sum to -31..31
  function automatic logic [5:0] clamp_posterior(logic [6:0] value);
    if (value[6] == 1'b0 && value[5] == 1'b1)
      return 6'd31;
    if (value[6] == 1'b1 && value[5:0] <= 6'h20)
      return 6'h21;
    return value[5:0];
  endfunction

  // Posterior plus a signed message, clamped to -31..31
  function automatic logic [5:0] add_message(logic [5:0] value, logic [4:0] message);
    return clamp_posterior({value[5], value} + {{2{message[4]}}, message});
  endfunction

endpackage
