// ============================================================================
// twfl_tb_event.svh : event sink, stream checks and record queue
// ============================================================================

  localparam logic [7:0] TYPE_FAULT  = 8'h01;
  localparam logic [7:0] TYPE_DOUBLE = 8'h02;

  // ==========================================================================
  // Sink
  // ==========================================================================

  int evt_ready_mode    = READY_HIGH;
  int evt_ready_percent = 50;

  always @(posedge clk) begin
    case (evt_ready_mode)
      READY_HIGH:   evt_ready <= 1'b1;
      READY_RANDOM: evt_ready <= random_percent(evt_ready_percent);
      READY_ONCE: begin
        evt_ready      <= 1'b1;
        evt_ready_mode  = READY_LOW;
      end
      default:      evt_ready <= 1'b0;
    endcase
  end

  // ==========================================================================
  // Stream checks
  // ==========================================================================

  // Records are collected whole. The bench keeps its own SEQUENCE count and
  // checks it here, so the tests compare the other fields.
  logic [255:0] record_words[$];
  int           record_lengths[$];
  longint       record_first_cycles[$];

  int           core_reset_age  = 0;
  int           stream_position = 0;
  int           stream_length   = 4;
  logic [255:0] stream_words    = '0;
  bit           first_shown     = 1'b0;
  longint       first_cycle     = 0;
  int           sequence_count  = 0;
  longint       words_taken     = 0;

  logic         last_evt_valid = 1'b0;
  logic         last_evt_ready = 1'b0;
  logic         last_evt_last  = 1'b0;
  logic [63:0]  last_evt_data  = '0;

  // The internal reset asserts at most 32 clk cycles after edge S, the first
  // edge at which rst_n is low, so the outputs must read low from edge S+33,
  // also after a pulse that ended before the reset asserted.
  // reset_fall_cycles is the cycle after S in which they fell, when either
  // was high at S.
  bit           outputs_high_at_reset = 1'b0;
  int           reset_fall_cycles     = -1;
  bit           reset_outputs_failed  = 1'b0;
  bit           in_core_reset;

  always @(posedge clk) begin
    in_core_reset  = core_reset_window();
    core_reset_age = in_core_reset ? int'(cycle - reset_edge_cycle) + 1 : 0;

    if (rst_n && outputs_checked &&
        $isunknown({trig_flag, evt_valid, evt_last, evt_data, scan_out}))
      fail("unknown value on a core output");

    if (in_core_reset) begin
      // A record that was half sent is lost with the FIFO
      stream_position = 0;
      first_shown     = 1'b0;
      sequence_count  = 0;
      if (core_reset_age == 1) begin
        outputs_high_at_reset = evt_valid || trig_flag != 3'b000;
        reset_fall_cycles     = -1;
        reset_outputs_failed  = 1'b0;
      end else if (outputs_high_at_reset && reset_fall_cycles < 0 && !evt_valid &&
                   trig_flag == 3'b000) begin
        reset_fall_cycles = core_reset_age - 2;
      end
      if (core_reset_age > 33 && (evt_valid || trig_flag != 3'b000) &&
          !reset_outputs_failed) begin
        fail($sformatf("evt_valid or trig_flag high at edge S+%0d of the core reset",
                       core_reset_age - 1));
        reset_outputs_failed = 1'b1;
      end
    end else begin
      if (last_evt_valid && !last_evt_ready) begin
        if (!evt_valid)
          fail("evt_valid fell before evt_ready");
        else if (evt_data !== last_evt_data || evt_last !== last_evt_last)
          fail($sformatf("event word changed while evt_ready was low: 0x%016h to 0x%016h",
                         last_evt_data, evt_data));
      end

      if (evt_valid && stream_position == 0 && !first_shown) begin
        first_shown = 1'b1;
        first_cycle = cycle;
      end

      if (evt_valid && evt_ready) begin
        words_taken++;
        if (stream_position == 0) begin
          case (evt_data[63:56])
            TYPE_FAULT:  stream_length = 4;
            TYPE_DOUBLE: stream_length = 2;
            default: begin
              fail($sformatf("event word 0x%016h has unknown type", evt_data));
              stream_length = 1;
            end
          endcase
          if (evt_data[55:40] !== 16'(sequence_count))
            fail($sformatf("record SEQUENCE %0d, expected %0d", evt_data[55:40],
                           sequence_count));
          else
            pass_check();
        end
        stream_words[64 * stream_position +: 64] = evt_data;
        if (evt_last !== (stream_position == stream_length - 1))
          fail($sformatf("evt_last %b on word %0d of a record of %0d words", evt_last,
                         stream_position, stream_length));
        stream_position++;
        if (stream_position == stream_length || evt_last) begin
          record_words.push_back(stream_words);
          record_lengths.push_back(stream_position);
          record_first_cycles.push_back(first_cycle);
          sequence_count  = (sequence_count + 1) % 65536;
          stream_position = 0;
          stream_words    = '0;
          first_shown     = 1'b0;
        end
      end
    end

    last_evt_valid <= !in_core_reset && evt_valid;
    last_evt_ready <= evt_ready;
    last_evt_last  <= evt_last;
    last_evt_data  <= evt_data;
  end
