// ============================================================================
// mbist_controller.sv: March C- sequencer for all seven memories
// ============================================================================

module mbist_controller (
  input  logic        clock,
  input  logic        reset_n,

  // start from SPI, refused unless both ports are held in reset
  input  logic        start_request,
  input  logic        rx_in_reset,
  input  logic        tx_in_reset,

  // link-side clock switches of the two-port macros
  output logic        clock_select,
  input  logic        rx_core_selected,
  input  logic        tx_core_selected,

  // status
  input  logic [6:0]  fail,
  output logic        busy,
  output logic        done,
  output logic        refused,
  output logic [15:0] cycles,
  output logic        done_event,
  output logic        fail_event,
  output logic        refused_event,

  // command bus
  output logic        bist_enable,
  output logic        bist_write,
  output logic        bist_read,
  output logic [7:0]  bist_address,
  output logic        bist_data,
  output logic        bist_check,
  output logic        bist_clear,
  output logic        bist_port_b
);

  // No access is allowed in the cycle before or after a BIST enable changes; the gaps below
  // also let the collars' compare pipelines drain.
  localparam logic [3:0] ENABLE_GAP = 4'd4;
  localparam logic [3:0] DRAIN_GAP  = 4'd8;

  localparam logic [3:0] STATE_IDLE     = 4'd0;
  localparam logic [3:0] STATE_HOLD     = 4'd1;
  localparam logic [3:0] STATE_SWITCH   = 4'd2;
  localparam logic [3:0] STATE_ENABLE   = 4'd3;
  localparam logic [3:0] STATE_MARCH    = 4'd4;
  localparam logic [3:0] STATE_DRAIN    = 4'd5;
  localparam logic [3:0] STATE_DISABLE  = 4'd6;
  localparam logic [3:0] STATE_UNSWITCH = 4'd7;
  localparam logic [3:0] STATE_FINISH   = 4'd8;

  // ==========================================================================
  // March C- element table
  // ==========================================================================
  // up (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up (r0)
  logic [2:0] element;
  logic [7:0] address;
  logic       second_op;
  logic       port_b;
  logic       element_down;
  logic       element_pair;
  logic       element_read_data;
  logic       op_read;
  logic       op_data;
  logic       address_last;

  always_comb begin
    element_down      = (element == 3'd3) || (element == 3'd4);
    element_pair      = (element != 3'd0) && (element != 3'd5);
    element_read_data = (element == 3'd2) || (element == 3'd4);
    op_read           = (element == 3'd5) || (element_pair && !second_op);
    if (element == 3'd0) begin
      op_data = 1'b0;
    end else if (op_read) begin
      op_data = element_read_data;
    end else begin
      op_data = !element_read_data;
    end
    address_last = element_down ? (address == 8'd0) : (address == 8'd255);
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  logic [3:0] state;
  logic [3:0] wait_count;
  logic       accept;

  assign accept    = start_request && !busy && rx_in_reset && tx_in_reset;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state         <= STATE_HOLD;
      wait_count    <= '0;
      element       <= 3'd0;
      address       <= 8'd0;
      second_op     <= 1'b0;
      port_b        <= 1'b0;
      busy          <= 1'b1;
      done          <= 1'b0;
      refused       <= 1'b0;
      cycles        <= '0;
      clock_select  <= 1'b0;
      bist_enable   <= 1'b0;
      bist_clear    <= 1'b0;
      done_event    <= 1'b0;
      fail_event    <= 1'b0;
      refused_event <= 1'b0;
    end else begin
      bist_clear    <= 1'b0;
      done_event    <= 1'b0;
      fail_event    <= 1'b0;
      refused_event <= 1'b0;

      if (busy) begin
        cycles <= cycles + 16'd1;
      end

      case (state)
        STATE_IDLE: begin
          if (accept) begin
            state      <= STATE_HOLD;
            busy       <= 1'b1;
            done       <= 1'b0;
            refused    <= 1'b0;
            cycles     <= '0;
            bist_clear <= 1'b1;
          end
        end
        STATE_HOLD: begin
          if (rx_in_reset && tx_in_reset) begin
            state        <= STATE_SWITCH;
            clock_select <= 1'b1;
          end
        end
        STATE_SWITCH: begin
          wait_count <= '0;
          if (rx_core_selected && tx_core_selected) begin
            state       <= STATE_ENABLE;
            bist_enable <= 1'b1;
          end
        end
        STATE_ENABLE: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == ENABLE_GAP) begin
            state     <= STATE_MARCH;
            element   <= 3'd0;
            address   <= 8'd0;
            second_op <= 1'b0;
            port_b    <= 1'b0;
          end
        end
        STATE_MARCH: begin
          wait_count <= '0;
          if (element_pair && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!address_last) begin
              address <= element_down ? address - 8'd1 : address + 8'd1;
            end else if (element != 3'd5) begin
              element <= element + 3'd1;
              address <= ((element == 3'd2) || (element == 3'd3)) ? 8'd255 : 8'd0;
            end else if (!port_b) begin
              element <= 3'd0;
              address <= 8'd0;
              port_b  <= 1'b1;
            end else begin
              state <= STATE_DRAIN;
            end
          end
        end
        STATE_DRAIN: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == DRAIN_GAP) begin
            state       <= STATE_DISABLE;
            wait_count  <= '0;
            bist_enable <= 1'b0;
          end
        end
        STATE_DISABLE: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == ENABLE_GAP) begin
            state        <= STATE_UNSWITCH;
            clock_select <= 1'b0;
          end
        end
        STATE_UNSWITCH: begin
          if (!rx_core_selected && !tx_core_selected) begin
            state <= STATE_FINISH;
          end
        end
        default: begin
          state      <= STATE_IDLE;
          busy       <= 1'b0;
          done       <= 1'b1;
          done_event <= 1'b1;
          fail_event <= (fail != 7'd0);
        end
      endcase

      // a start while busy or while a port is running changes nothing but these
      if (start_request && !accept) begin
        refused       <= 1'b1;
        refused_event <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Command bus
  // ==========================================================================
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bist_write   <= 1'b0;
      bist_read    <= 1'b0;
      bist_check   <= 1'b0;
      bist_address <= '0;
      bist_data    <= 1'b0;
      bist_port_b  <= 1'b0;
    end else begin
      bist_write   <= (state == STATE_MARCH) && !op_read;
      bist_read    <= (state == STATE_MARCH) && op_read;
      bist_check   <= (state == STATE_MARCH) && op_read;
      bist_address <= address;
      bist_data    <= op_data;
      bist_port_b  <= port_b;
    end
  end

endmodule
