// Limmat-DCS reference model

`timescale 1ns/1ps

package dcs_ref_model_pkg;

  // Register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_SCRATCH = 12'h00C;
  localparam bit [11:0] REG_ACCEPTED = 12'h010;
  localparam bit [11:0] REG_DROPPED = 12'h014;
  localparam bit [11:0] REG_SENT = 12'h018;
  localparam bit [11:0] REG_BATCHES = 12'h01C;
  localparam bit [11:0] REG_COUNTER_CLEAR = 12'h020;

  // Counter indices
  localparam int COUNT_ACCEPTED = 0;
  localparam int COUNT_DROPPED = 1;
  localparam int COUNT_SENT = 2;
  localparam int COUNT_BATCHES = 3;

  // Store geometry
  localparam int STORE_BUFFERS = 1024;
  localparam int BATCH_LIMIT = 16;
  localparam bit [15:0] ID_UPPER = 16'hDC50;
  localparam bit [7:0] ID_VERSION = 8'h01;
  localparam bit [31:0] IDCODE_VALUE = 32'h1DC5_0001;

  // Reset release, counted in clk edges after the edge that samples rst_n high
  localparam int RESET_SYNC_EDGES = 2;
  localparam int PORTS_OPEN_CYCLES = 131;

  // TAP instructions
  localparam bit [3:0] IR_IDCODE = 4'b0001;
  localparam bit [3:0] IR_MBIST = 4'b1000;
  localparam bit [3:0] IR_SCAN_CTRL = 4'b1001;
  localparam bit [3:0] IR_BYPASS = 4'b1111;

  class dcs_ref_model;

    int dest_slots;

    // Descriptors held, per initiator and slot, as {sequence, descriptor}
    bit [143:0] pending [1024][$];
    int pending_total;
    int pending_per_slot [256];
    bit [15:0] sequence_next [4];

    // Connect state per slot
    bit [15:0] connect_number [256];
    bit [15:0] dequeue_count [256];

    // Egress framing
    bit in_batch;
    bit [7:0] batch_slot;
    int batch_beats;

    // Core registers
    bit [1:0] ctrl;
    bit [31:0] scratch;

    // Event totals since core reset, and totals at the last counter clear
    longint unsigned totals [4];
    longint unsigned clear_low [4];
    longint unsigned clear_high [4];

    function new();
      dest_slots = 256;
      reset_core();
    endfunction

    function void reset_datapath();
      foreach (pending[k]) begin
        pending[k].delete();
      end
      pending_total = 0;
      foreach (pending_per_slot[k]) begin
        pending_per_slot[k] = 0;
      end
      foreach (sequence_next[k]) begin
        sequence_next[k] = 0;
      end
      foreach (connect_number[k]) begin
        connect_number[k] = 0;
        dequeue_count[k] = 0;
      end
      in_batch = 0;
      batch_slot = 0;
      batch_beats = 0;
    endfunction

    function void reset_core();
      reset_datapath();
      ctrl = 2'b11;
      scratch = 0;
      foreach (totals[k]) begin
        totals[k] = 0;
        clear_low[k] = 0;
        clear_high[k] = 0;
      end
    endfunction

    // Record a descriptor taken at an initiator port
    function void ingress(int initiator, bit [127:0] descriptor);
      int slot;
      slot = int'(descriptor[7:0]);
      totals[COUNT_ACCEPTED]++;
      if (slot >= dest_slots) begin
        totals[COUNT_DROPPED]++;
      end else begin
        pending[initiator * 256 + slot].push_back({sequence_next[initiator], descriptor});
        pending_total++;
        pending_per_slot[slot]++;
      end
      sequence_next[initiator]++;
    endfunction

    // Check one beat taken at egress and retire it; returns an empty string when it is right
    function string egress_beat(bit header, bit last, bit [255:0] data);
      if (header) begin
        return header_beat(last, data);
      end
      return descriptor_beat(last, data);
    endfunction

    function string header_beat(bit last, bit [255:0] data);
      int slot;
      slot = int'(data[7:0]);
      if (in_batch) begin
        return $sformatf("header beat for slot %0d inside the batch of slot %0d after %0d descriptors", slot, batch_slot, batch_beats);
      end
      if (last) begin
        return $sformatf("header beat for slot %0d has egr_last set", slot);
      end
      if (data[255:40] != 0) begin
        return $sformatf("header beat for slot %0d has reserved bits set: %h", slot, data[255:40]);
      end
      if (slot >= dest_slots) begin
        return $sformatf("header beat for slot %0d, which is out of range", slot);
      end
      if (pending_per_slot[slot] == 0) begin
        return $sformatf("header beat for slot %0d, which holds no descriptor", slot);
      end
      if (data[23:8] != connect_number[slot]) begin
        return $sformatf("header of slot %0d: connect number %0d, expected %0d", slot, data[23:8], connect_number[slot]);
      end
      if (data[39:24] != dequeue_count[slot]) begin
        return $sformatf("header of slot %0d: dequeue count %0d, expected %0d", slot, data[39:24], dequeue_count[slot]);
      end
      connect_number[slot]++;
      totals[COUNT_BATCHES]++;
      in_batch = 1;
      batch_slot = 8'(slot);
      batch_beats = 0;
      return "";
    endfunction

    function string descriptor_beat(bit last, bit [255:0] data);
      int slot;
      int initiator;
      int index;
      bit [15:0] sequence_seen;
      bit [143:0] expected;
      slot = int'(data[135:128]);
      initiator = int'(data[137:136]);
      sequence_seen = data[153:138];
      if (!in_batch) begin
        return $sformatf("descriptor beat for slot %0d outside a batch", slot);
      end
      if (slot != int'(batch_slot)) begin
        return $sformatf("descriptor beat for slot %0d inside the batch of slot %0d", slot, batch_slot);
      end
      if (int'(data[7:0]) != slot) begin
        return $sformatf("descriptor beat: slot field %0d but descriptor bits [7:0] are %0d", slot, data[7:0]);
      end
      if (data[255:154] != 0) begin
        return $sformatf("descriptor beat for slot %0d has reserved bits set: %h", slot, data[255:154]);
      end
      index = initiator * 256 + slot;
      if (pending[index].size() == 0) begin
        return $sformatf("descriptor beat from initiator %0d to slot %0d (sequence %0d), none expected", initiator, slot, sequence_seen);
      end
      expected = pending[index][0];
      if (expected[143:128] != sequence_seen) begin
        return $sformatf("initiator %0d slot %0d: sequence %0d, expected %0d", initiator, slot, sequence_seen, expected[143:128]);
      end
      if (expected[127:0] != data[127:0]) begin
        return $sformatf("initiator %0d slot %0d sequence %0d: descriptor %h, expected %h", initiator, slot, sequence_seen, data[127:0], expected[127:0]);
      end
      void'(pending[index].pop_front());
      pending_total--;
      pending_per_slot[slot]--;
      dequeue_count[slot]++;
      totals[COUNT_SENT]++;
      batch_beats++;
      if (last) begin
        in_batch = 0;
      end else if (batch_beats == BATCH_LIMIT) begin
        in_batch = 0;
        return $sformatf("batch of slot %0d reached %0d descriptors without egr_last", slot, BATCH_LIMIT);
      end
      return "";
    endfunction

    // Register map rules
    function bit register_mapped(bit [11:0] address);
      return address <= REG_COUNTER_CLEAR && address[1:0] == 0;
    endfunction

    function bit register_writable(bit [11:0] address);
      return address == REG_CTRL || address == REG_SCRATCH || address == REG_COUNTER_CLEAR;
    endfunction

    function bit access_error(bit write, bit [11:0] address, bit [2:0] size);
      if (size != 3'b010 || address[1:0] != 0) begin
        return 1;
      end
      if (!register_mapped(address)) begin
        return 1;
      end
      return write && !register_writable(address);
    endfunction

    function bit [31:0] id_value();
      return {ID_UPPER, ID_VERSION, 8'(dest_slots - 1)};
    endfunction

    function bit [31:0] status_value();
      bit [31:0] value;
      value = 0;
      value[10:0] = 11'(STORE_BUFFERS - dest_slots - pending_total);
      value[16] = pending_total == 0;
      return value;
    endfunction

    // Counter value when nothing is in flight
    function bit [31:0] counter_value(int index);
      return 32'(totals[index] - clear_high[index]);
    endfunction

    // Expected read data of a quiet block
    function bit [31:0] read_value(bit [11:0] address);
      case (address)
        REG_ID: return id_value();
        REG_CTRL: return {30'b0, ctrl};
        REG_STATUS: return status_value();
        REG_SCRATCH: return scratch;
        REG_ACCEPTED: return counter_value(COUNT_ACCEPTED);
        REG_DROPPED: return counter_value(COUNT_DROPPED);
        REG_SENT: return counter_value(COUNT_SENT);
        REG_BATCHES: return counter_value(COUNT_BATCHES);
        default: return 0;
      endcase
    endfunction

    // Apply a write that completed with OKAY
    function void write_register(bit [11:0] address, bit [31:0] data);
      case (address)
        REG_CTRL: ctrl = data[1:0];
        REG_SCRATCH: scratch = data;
        REG_COUNTER_CLEAR: begin
          foreach (totals[k]) begin
            clear_low[k] = totals[k];
            clear_high[k] = totals[k];
          end
        end
        default: ;
      endcase
    endfunction

    // Take the clear window of a COUNTER_CLEAR that was served while events went on
    function void clear_counters_between(longint unsigned start_totals [4]);
      foreach (totals[k]) begin
        clear_low[k] = start_totals[k];
        clear_high[k] = totals[k];
      end
    endfunction

  endclass

  class dcs_tap_model;

    typedef enum int {
      TEST_LOGIC_RESET, RUN_TEST_IDLE,
      SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
      SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
    } tap_state_t;

    tap_state_t state;
    bit [3:0] instruction;
    bit [3:0] ir_shift;
    bit [31:0] dr_shift;
    bit [31:0] dr_known;
    int dr_width;
    bit mbist_mode;
    bit mbist_start;
    bit scan_mode;

    function new();
      reset();
    endfunction

    function void reset();
      state = TEST_LOGIC_RESET;
      instruction = IR_IDCODE;
      ir_shift = 0;
      dr_shift = 0;
      dr_known = 0;
      dr_width = 32;
      mbist_mode = 0;
      mbist_start = 0;
      scan_mode = 0;
    endfunction

    function int width_of(bit [3:0] code);
      case (code)
        IR_IDCODE: return 32;
        IR_MBIST: return 16;
        IR_SCAN_CTRL: return 1;
        default: return 1;
      endcase
    endfunction

    function bit shifting();
      return state == SHIFT_DR || state == SHIFT_IR;
    endfunction

    // Value tdo must show at a rising tck edge, with a flag for bits the model cannot know
    function bit expected_tdo(output bit known);
      known = 1;
      if (state == SHIFT_IR) begin
        return ir_shift[0];
      end
      if (state == SHIFT_DR) begin
        known = dr_known[0];
        return dr_shift[0];
      end
      return 0;
    endfunction

    function void capture_dr();
      dr_width = width_of(instruction);
      dr_known = '1;
      case (instruction)
        IR_IDCODE: dr_shift = IDCODE_VALUE;
        IR_MBIST: begin
          dr_shift = {16'b0, 2'b00, 12'b0, 1'b0, mbist_mode};
          dr_known = {16'hFFFF, 16'hC001};
        end
        IR_SCAN_CTRL: dr_shift = {31'b0, scan_mode};
        default: dr_shift = 0;
      endcase
    endfunction

    function void shift_dr(bit tdi);
      dr_shift = dr_shift >> 1;
      dr_known = dr_known >> 1;
      dr_shift[dr_width - 1] = tdi;
      dr_known[dr_width - 1] = 1;
    endfunction

    function void update_dr();
      case (instruction)
        IR_MBIST: begin
          mbist_mode = dr_shift[0];
          mbist_start = dr_shift[1];
        end
        IR_SCAN_CTRL: scan_mode = dr_shift[0];
        default: ;
      endcase
    endfunction

    function tap_state_t next_state(bit tms);
      case (state)
        TEST_LOGIC_RESET: return tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
        RUN_TEST_IDLE: return tms ? SELECT_DR : RUN_TEST_IDLE;
        SELECT_DR: return tms ? SELECT_IR : CAPTURE_DR;
        CAPTURE_DR: return tms ? EXIT1_DR : SHIFT_DR;
        SHIFT_DR: return tms ? EXIT1_DR : SHIFT_DR;
        EXIT1_DR: return tms ? UPDATE_DR : PAUSE_DR;
        PAUSE_DR: return tms ? EXIT2_DR : PAUSE_DR;
        EXIT2_DR: return tms ? UPDATE_DR : SHIFT_DR;
        UPDATE_DR: return tms ? SELECT_DR : RUN_TEST_IDLE;
        SELECT_IR: return tms ? TEST_LOGIC_RESET : CAPTURE_IR;
        CAPTURE_IR: return tms ? EXIT1_IR : SHIFT_IR;
        SHIFT_IR: return tms ? EXIT1_IR : SHIFT_IR;
        EXIT1_IR: return tms ? UPDATE_IR : PAUSE_IR;
        PAUSE_IR: return tms ? EXIT2_IR : PAUSE_IR;
        EXIT2_IR: return tms ? UPDATE_IR : SHIFT_IR;
        default: return tms ? SELECT_DR : RUN_TEST_IDLE;
      endcase
    endfunction

    // Advance one rising tck edge
    function void step(bit tms, bit tdi);
      case (state)
        CAPTURE_DR: capture_dr();
        SHIFT_DR: shift_dr(tdi);
        CAPTURE_IR: ir_shift = 4'b0001;
        SHIFT_IR: ir_shift = {tdi, ir_shift[3:1]};
        default: ;
      endcase
      state = next_state(tms);
      case (state)
        TEST_LOGIC_RESET: reset();
        UPDATE_DR: update_dr();
        UPDATE_IR: instruction = ir_shift;
        default: ;
      endcase
    endfunction

  endclass

endpackage
