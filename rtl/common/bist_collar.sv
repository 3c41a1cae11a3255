// ============================================================================
// bist_collar.sv: memory test collar beside one macro port
// ============================================================================

module bist_collar #(
  parameter int WIDTH = 64
) (
  input  logic             clock,
  input  logic             reset_n,

  // command bus from the sequencer
  input  logic             bist_enable,
  input  logic             bist_write,
  input  logic             bist_read,
  input  logic [7:0]       bist_address,
  input  logic             bist_data,
  input  logic             bist_check,
  input  logic             bist_clear,
  input  logic             bist_inject,

  // macro test port
  output logic             macro_bist_enable,
  output logic             macro_bist_write,
  output logic             macro_bist_read,
  output logic [7:0]       macro_bist_address,
  output logic [WIDTH-1:0] macro_bist_write_data,

  // read data register at the macro pins
  input  logic [WIDTH-1:0] read_data,

  output logic             fail
);

  // macro pins from registers
  logic data_background;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      macro_bist_enable  <= 1'b0;
      macro_bist_write   <= 1'b0;
      macro_bist_read    <= 1'b0;
      macro_bist_address <= '0;
      data_background    <= 1'b0;
    end else begin
      macro_bist_enable  <= bist_enable;
      macro_bist_write   <= bist_write;
      macro_bist_read    <= bist_read;
      macro_bist_address <= bist_address;
      data_background    <= bist_data;
    end
  end

  assign macro_bist_write_data = {WIDTH{data_background}};

  // expected data, aligned with the read data register
  logic [2:0] check_pipe;
  logic [2:0] expect_pipe;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      check_pipe  <= '0;
      expect_pipe <= '0;
    end else begin
      check_pipe  <= {check_pipe[1:0], bist_check & bist_read};
      expect_pipe <= {expect_pipe[1:0], bist_data ^ bist_inject};
    end
  end

  // sticky compare
  logic mismatch;

  assign mismatch = (read_data != {WIDTH{expect_pipe[2]}});

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fail <= 1'b0;
    end else if (bist_clear) begin
      fail <= 1'b0;
    end else if (check_pipe[2] && mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
