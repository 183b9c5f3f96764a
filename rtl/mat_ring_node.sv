// Ring node

module mat_ring_node
  import mat_pkg::*;
#(
  parameter int TOP_NODE = 0,
  parameter int LOOKUPS = 10
) (
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [1:0]   stage_id,
  input  logic         ring_in_valid,
  input  logic         ring_in_first,
  input  logic         ring_in_last,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_first,
  output logic         ring_out_last,
  output logic [7:0]   ring_out_data,
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         cmd_valid,
  output logic [7:0]   cmd_opcode,
  output logic [7:0]   cmd_table,
  output logic [7:0]   cmd_index,
  output logic [127:0] cmd_data,
  input  logic         cmd_done,
  input  logic [63:0]  cmd_result
);

  typedef enum logic [1:0] {
    RING_IDLE,
    RING_HOLD,
    RING_REQUEST,
    RING_COMPLETE
  } ring_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_EXECUTE,
    CORE_RESPOND,
    CORE_ACKNOWLEDGE
  } core_state_t;

  localparam bit IS_TOP = TOP_NODE != 0;

  // Ring domain
  logic [7:0]   node_address;
  logic         start_byte;
  logic         command_byte;
  logic         status_byte;
  logic         command_active;
  logic         addressed;
  logic         busy_at_first;
  logic [4:0]   byte_count;
  logic         capture;
  logic [7:0]   command_opcode;
  logic [7:0]   command_table;
  logic [7:0]   command_index;
  logic [127:0] command_data;
  ring_state_t  ring_state;
  logic         pending;
  logic         node_busy;
  logic         status_busy;
  logic         request;
  logic         acknowledge_seen;
  logic         core_reset_seen;
  logic         aborted;
  logic         lookup_write;
  logic         action_write;
  logic         mask_write;
  logic         select_write;
  logic         counter_word;
  logic         read_request;
  logic         read_return;
  logic         clear_counter;
  logic         poll;
  logic         command_legal;
  logic         starts_handshake;
  logic         accept;
  logic         report_aborted;
  logic [7:0]   status_code;
  logic         held_load;
  logic         held_valid;
  logic         held_match;
  logic [7:0]   held_table;
  logic [7:0]   held_index;
  logic [63:0]  held_result;
  logic         return_byte;
  logic [2:0]   return_offset;
  logic [7:0]   return_data;

  // Core domain
  logic         request_seen;
  logic         core_reset_flag;
  core_state_t  core_state;
  logic         take_command;
  logic         command_valid;
  logic         acknowledge;
  logic [7:0]   core_opcode;
  logic [7:0]   core_table;
  logic [7:0]   core_index;
  logic [127:0] core_data;
  logic [63:0]  core_result;

  // Select the node address
  assign node_address = IS_TOP ? TOP_NODE_ADDR : {6'b0, stage_id};

  // Classify the incoming byte
  assign start_byte = ring_in_valid & ring_in_first;
  assign command_byte = ring_in_valid & !ring_in_first & command_active;
  assign status_byte = command_byte & ring_in_last & addressed;

  // Track command framing
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      command_active <= 1'b0;
      addressed <= 1'b0;
      busy_at_first <= 1'b0;
      byte_count <= '0;
    end else if (start_byte) begin
      command_active <= !ring_in_last;
      addressed <= ring_in_data == node_address;
      busy_at_first <= node_busy;
      byte_count <= 5'd1;
    end else if (command_byte) begin
      command_active <= !ring_in_last;
      if (byte_count != '1) begin
        byte_count <= byte_count + 5'd1;
      end
    end
  end

  // Copy the command as it passes, never while one is pending
  assign capture = command_byte & !ring_in_last & addressed & !busy_at_first & !pending;

  always_ff @(posedge ring_clk) begin
    if (capture && byte_count == 5'd1) begin
      command_opcode <= ring_in_data;
    end
    if (capture && byte_count == 5'd2) begin
      command_table <= ring_in_data;
    end
    if (capture && byte_count == 5'd3) begin
      command_index <= ring_in_data;
    end
    for (int j = 0; j < COMMAND_DATA_BYTES; j++) begin
      if (capture && byte_count == 5'(HEADER_BYTES + j)) begin
        command_data[8*j +: 8] <= ring_in_data;
      end
    end
  end

  // Decode a stage command at its status byte
  assign lookup_write = command_opcode == OP_WRITE
                      && command_table < 8'(LOOKUPS)
                      && byte_count == 5'(LENGTH_LOOKUP_WRITE - 1);
  assign action_write = command_opcode == OP_WRITE
                      && command_table == TABLE_ACTION
                      && command_index < 8'(RULES)
                      && byte_count == 5'(LENGTH_ACTION_WRITE - 1);
  assign mask_write = command_opcode == OP_WRITE
                    && command_table == TABLE_MASK
                    && command_index == 8'd0
                    && byte_count == 5'(LENGTH_MASK_WRITE - 1);
  assign select_write = command_opcode == OP_WRITE
                      && command_table == TABLE_BYTE_SELECT
                      && command_index < 8'(LOOKUPS - 1)
                      && command_data[7:0] < 8'(VEC_BYTES)
                      && byte_count == 5'(LENGTH_SELECT_WRITE - 1);

  // Decode a counter command at its status byte
  assign counter_word = command_table < 8'(COUNTER_BANKS) && command_index < 8'(RULES);
  assign held_match = held_valid && held_table == command_table && held_index == command_index;
  assign read_request = command_opcode == OP_READ_REQUEST
                      && counter_word
                      && byte_count == 5'(LENGTH_READ_REQUEST - 1);
  assign read_return = command_opcode == OP_READ_RETURN
                     && counter_word
                     && held_match
                     && byte_count == 5'(LENGTH_READ_RETURN - 1);
  assign clear_counter = command_opcode == OP_CLEAR
                       && counter_word
                       && byte_count == 5'(LENGTH_CLEAR - 1);

  // Decode a poll, which every node answers without a handshake
  assign poll = command_opcode == OP_POLL
              && command_table == 8'd0
              && command_index == 8'd0
              && byte_count == 5'(LENGTH_POLL - 1);

  assign starts_handshake = IS_TOP ? (read_request | clear_counter)
                                   : (lookup_write | action_write | mask_write | select_write);
  assign command_legal = starts_handshake | (IS_TOP && read_return) | poll;

  // Choose the status
  assign pending = ring_state != RING_IDLE;
  assign node_busy = pending | core_reset_seen;
  assign status_busy = busy_at_first | node_busy;
  assign accept = status_byte & !status_busy & !aborted & command_legal;
  assign report_aborted = status_byte & !status_busy & aborted;

  always_comb begin
    if (status_busy) begin
      status_code = STATUS_BUSY;
    end else if (aborted) begin
      status_code = STATUS_ABORTED;
    end else if (command_legal) begin
      status_code = STATUS_ACCEPTED;
    end else begin
      status_code = STATUS_ERROR;
    end
  end

  // Pick the held result byte for a read return
  assign return_offset = 3'(byte_count - 5'(HEADER_BYTES));
  assign return_byte = IS_TOP
                     && command_byte
                     && !ring_in_last
                     && addressed
                     && !status_busy
                     && command_opcode == OP_READ_RETURN
                     && held_match
                     && byte_count >= 5'(HEADER_BYTES)
                     && byte_count < 5'(HEADER_BYTES + COUNTER_BITS / 8);
  assign return_data = held_result[8*return_offset +: 8];

  // Forward every byte one cycle later
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_first <= 1'b0;
      ring_out_last <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_first <= ring_in_first;
      ring_out_last <= ring_in_last;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (status_byte) begin
      ring_out_data <= status_code;
    end else if (return_byte) begin
      ring_out_data <= return_data;
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

  // Synchronize the acknowledge and the core reset flag
  mat_sync2 u_acknowledge_sync (
    .clk(ring_clk),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  mat_sync2 u_reset_flag_sync (
    .clk(ring_clk),
    .d(core_reset_flag),
    .q(core_reset_seen)
  );

  // Run the request side of the handshake
  // Raise the request only once the acknowledge is seen low. A command accepted while an
  // acknowledge from before a reset is still high waits in RING_HOLD, so that acknowledge is
  // not taken as the new command's.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_state <= RING_IDLE;
      request <= 1'b0;
    end else if (core_reset_seen) begin
      ring_state <= RING_IDLE;
      request <= 1'b0;
    end else begin
      case (ring_state)
        RING_IDLE: begin
          if (accept && starts_handshake) begin
            if (acknowledge_seen) begin
              ring_state <= RING_HOLD;
            end else begin
              ring_state <= RING_REQUEST;
              request <= 1'b1;
            end
          end
        end
        RING_HOLD: begin
          if (!acknowledge_seen) begin
            ring_state <= RING_REQUEST;
            request <= 1'b1;
          end
        end
        RING_REQUEST: begin
          if (acknowledge_seen) begin
            ring_state <= RING_COMPLETE;
            request <= 1'b0;
          end
        end
        RING_COMPLETE: begin
          if (!acknowledge_seen) begin
            ring_state <= RING_IDLE;
          end
        end
      endcase
    end
  end

  // Record a command cancelled by a core reset
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      aborted <= 1'b0;
    end else if (core_reset_seen) begin
      if (pending) begin
        aborted <= 1'b1;
      end
    end else if (report_aborted) begin
      aborted <= 1'b0;
    end
  end

  // Copy the counter value when a read request is acknowledged
  assign held_load = IS_TOP
                   && ring_state == RING_REQUEST
                   && acknowledge_seen
                   && command_opcode == OP_READ_REQUEST;

  always_ff @(posedge ring_clk) begin
    if (held_load) begin
      held_result <= core_result;
      held_table <= command_table;
      held_index <= command_index;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      held_valid <= 1'b0;
    end else if (core_reset_seen) begin
      held_valid <= 1'b0;
    end else if (held_load) begin
      held_valid <= 1'b1;
    end else if (accept && read_request) begin
      held_valid <= 1'b0;
    end
  end

  // Synchronize the request
  mat_sync2 u_request_sync (
    .clk(core_clk),
    .d(request),
    .q(request_seen)
  );

  // Hold the reset flag until the request has been seen low
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_flag <= 1'b1;
    end else if (!request_seen) begin
      core_reset_flag <= 1'b0;
    end
  end

  // Run the acknowledge side of the handshake
  assign take_command = core_state == CORE_IDLE && request_seen && !core_reset_flag;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_state <= CORE_IDLE;
      command_valid <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (take_command) begin
            core_state <= CORE_EXECUTE;
            command_valid <= 1'b1;
          end
        end
        CORE_EXECUTE: begin
          if (!request_seen) begin
            core_state <= CORE_IDLE;
            command_valid <= 1'b0;
          end else if (cmd_done) begin
            core_state <= CORE_RESPOND;
            command_valid <= 1'b0;
          end
        end
        CORE_RESPOND: begin
          if (request_seen) begin
            core_state <= CORE_ACKNOWLEDGE;
            acknowledge <= 1'b1;
          end else begin
            core_state <= CORE_IDLE;
          end
        end
        CORE_ACKNOWLEDGE: begin
          if (!request_seen) begin
            core_state <= CORE_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // Copy the command register when the request is seen outside a core reset
  always_ff @(posedge core_clk) begin
    if (take_command && core_rst_n) begin
      core_opcode <= command_opcode;
      core_table <= command_table;
      core_index <= command_index;
      core_data <= command_data;
    end
  end

  // Load the result a cycle before the acknowledge rises
  always_ff @(posedge core_clk) begin
    if (core_state == CORE_EXECUTE && cmd_done) begin
      core_result <= cmd_result;
    end
  end

  assign cmd_valid = command_valid;
  assign cmd_opcode = core_opcode;
  assign cmd_table = core_table;
  assign cmd_index = core_index;
  assign cmd_data = core_data;

endmodule
