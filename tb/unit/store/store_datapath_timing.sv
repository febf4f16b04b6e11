// Buffer data path with every port registered, for out-of-context timing.
module store_datapath_timing
  import router_pkg::*;
#(
  parameter bit RAM_OUTPUT_REGISTER = 1'b1,
  parameter int DECODE_STAGES       = 2
) (
  input  logic               clock,
  input  logic               write_enable,
  input  logic [WADDR_W-1:0] write_address,
  input  logic [WORD_W-1:0]  write_data,
  input  logic               inject_valid,
  input  logic               inject_two_bits,
  input  logic [7:0]         inject_first_bit,
  input  logic [7:0]         inject_second_bit,
  input  logic               read_enable,
  input  logic [WADDR_W-1:0] read_address,
  output logic [WORD_W-1:0]  read_data,
  output logic [LANES-1:0]   lane_corrected,
  output logic [LANES-1:0]   lane_uncorrectable,
  output logic               corrected,
  output logic               uncorrectable
);

  // INPUT REGISTERS
  logic               write_enable_in;
  logic [WADDR_W-1:0] write_address_in;
  logic [WORD_W-1:0]  write_data_in;
  logic               inject_valid_in;
  logic               inject_two_bits_in;
  logic [7:0]         inject_first_bit_in;
  logic [7:0]         inject_second_bit_in;
  logic               read_enable_in;
  logic [WADDR_W-1:0] read_address_in;
  logic [2:0]         read_rows_in;

  always_ff @(posedge clock) begin
    write_enable_in      <= write_enable;
    write_address_in     <= write_address;
    write_data_in        <= write_data;
    inject_valid_in      <= inject_valid;
    inject_two_bits_in   <= inject_two_bits;
    inject_first_bit_in  <= inject_first_bit;
    inject_second_bit_in <= inject_second_bit;
    read_enable_in       <= read_enable;
    read_address_in      <= read_address;
    read_rows_in         <= read_enable ? 3'b001 << read_address[WADDR_W-1 -: 2] : 3'b000;
  end

  // ENCODE
  logic [CODE_W-1:0]  encoded;
  logic [CODE_W-1:0]  write_code;
  logic               write_enable_code;
  logic [WADDR_W-1:0] write_address_code;
  logic               inject_valid_code;
  logic               inject_two_bits_code;
  logic [7:0]         inject_first_bit_code;
  logic [7:0]         inject_second_bit_code;

  secded_encode encoder (
    .data (write_data_in),
    .code (encoded)
  );

  always_ff @(posedge clock) begin
    write_code             <= encoded;
    write_enable_code      <= write_enable_in;
    write_address_code     <= write_address_in;
    inject_valid_code      <= inject_valid_in;
    inject_two_bits_code   <= inject_two_bits_in;
    inject_first_bit_code  <= inject_first_bit_in;
    inject_second_bit_code <= inject_second_bit_in;
  end

  // ARRAY
  logic [CODE_W-1:0] read_code;

  buffer_array #(
    .RAM_OUTPUT_REGISTER (RAM_OUTPUT_REGISTER)
  ) array (
    .clock             (clock),
    .write_enable      (write_enable_code),
    .write_address     (write_address_code),
    .write_code        (write_code),
    .inject_valid      (inject_valid_code),
    .inject_two_bits   (inject_two_bits_code),
    .inject_first_bit  (inject_first_bit_code),
    .inject_second_bit (inject_second_bit_code),
    .read_enable       (read_enable_in),
    .read_address      (read_address_in),
    .read_rows         (read_rows_in),
    .read_code         (read_code)
  );

  // DECODE
  secded_decode #(
    .STAGES (DECODE_STAGES)
  ) decoder (
    .clock              (clock),
    .code               (read_code),
    .data               (read_data),
    .lane_corrected     (lane_corrected),
    .lane_uncorrectable (lane_uncorrectable),
    .corrected          (corrected),
    .uncorrectable      (uncorrectable)
  );

endmodule
