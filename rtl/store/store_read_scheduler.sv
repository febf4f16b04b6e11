// Read eligibility pipeline and the data and link read arbiters.
module store_read_scheduler
  import router_pkg::*;
(
  input  logic                                  core_clk,
  input  logic                                  core_reset,

  // READERS
  input  logic [NUM_READERS-1:0]                read_valid,
  input  logic [NUM_READERS-1:0]                read_link,
  input  logic [NUM_READERS-1:0]                read_open,
  input  logic [NUM_READERS-1:0]                read_first,
  input  logic [NUM_READERS-1:0][CHUNK_W-1:0]   read_chunk,
  input  logic [NUM_READERS-1:0]                read_word,
  output logic [NUM_READERS-1:0]                read_grant,
  output logic [NUM_READERS-1:0]                read_closed,

  // POINTER TABLE
  input  logic [NUM_PORTS-1:0]                  pointer_valid,
  input  logic [NUM_PORTS-1:0][CHUNK_W-1:0]     pointer_chunk,
  input  logic [NUM_PORTS-1:0][1:0]             pointer_committed,

  // BUFFER WORD ACCEPTED NOW, written in the RAM two cycles later
  input  logic                                  accepted_valid,
  input  logic [WADDR_W-1:0]                    accepted_address,

  // READS, in the cycle after read_grant
  output logic                                  data_read_enable,
  output logic [WADDR_W-1:0]                    data_read_address,
  output logic [NUM_READERS-1:0]                data_reader,
  output logic                                  link_read_enable,
  output logic [CHUNK_W-1:0]                    link_read_chunk,
  output logic [NUM_READERS-1:0]                link_reader
);

  localparam int R = NUM_READERS;
  localparam int W = NUM_PORTS;

  logic [R-1:0] decided;     // granted or closed in this cycle

  // CAPTURE STAGE
  // A request is still on the inputs in the cycle of its answer, so the
  // capture skips that cycle.
  logic [R-1:0]              capture_valid;
  logic [R-1:0]              capture_link;
  logic [R-1:0]              capture_open;
  logic [R-1:0]              capture_first;
  logic [R-1:0][CHUNK_W-1:0] capture_chunk;
  logic [R-1:0]              capture_word;
  logic [W-1:0]              snapshot_valid;
  logic [W-1:0][CHUNK_W-1:0] snapshot_chunk;
  logic [W-1:0]              snapshot_first;    // word 0 committed
  logic [W-1:0]              snapshot_second;   // word 1 committed

  always_ff @(posedge core_clk) begin
    capture_link       <= read_link;
    capture_open       <= read_open;
    capture_first      <= read_first;
    capture_chunk      <= read_chunk;
    capture_word       <= read_word;
    snapshot_chunk     <= pointer_chunk;
  end

  for (genvar w = 0; w < W; w++) begin : snapshots
    always_ff @(posedge core_clk) begin
      snapshot_first[w]  <= |pointer_committed[w];
      snapshot_second[w] <= pointer_committed[w][1];
    end
  end

  always_ff @(posedge core_clk)
    if (core_reset) begin
      capture_valid  <= '0;
      snapshot_valid <= '0;
    end else begin
      capture_valid  <= read_valid & ~decided;
      snapshot_valid <= pointer_valid;
    end

  // COMPARE STAGE
  logic [R-1:0] current;
  logic [R-1:0] committed;   // the word is committed in a current chunk
  logic [R-1:0] guarded;     // the word is written in the RAM in the cycle it would be read

  always_comb
    for (int r = 0; r < R; r++) begin
      current[r]   = 1'b0;
      committed[r] = 1'b0;
      for (int w = 0; w < W; w++)
        if (snapshot_valid[w] && snapshot_chunk[w] == capture_chunk[r]) begin
          current[r]   = 1'b1;
          committed[r] = committed[r] | (capture_word[r] ? snapshot_second[w] : snapshot_first[w]);
        end
      guarded[r] = accepted_valid && accepted_address == {capture_chunk[r], capture_word[r]};
    end

  logic [R-1:0]              data_eligible;
  logic [R-1:0]              first_eligible;
  logic [R-1:0]              link_eligible;
  logic [R-1:0]              closed;
  logic [R-1:0][CHUNK_W-1:0] compare_chunk;
  logic [R-1:0]              compare_word;

  always_ff @(posedge core_clk) begin
    compare_chunk <= capture_chunk;
    compare_word  <= capture_word;
  end

  always_ff @(posedge core_clk)
    if (core_reset) begin
      data_eligible  <= '0;
      first_eligible <= '0;
      link_eligible  <= '0;
      closed         <= '0;
    end else
      for (int r = 0; r < R; r++) begin
        logic live;
        logic data;
        live              = capture_valid[r] && !decided[r];
        data              = live && !capture_link[r] && !guarded[r]
                            && (!capture_open[r] || committed[r]);
        data_eligible[r]  <= data;
        first_eligible[r] <= data && capture_first[r];
        link_eligible[r]  <= live && capture_link[r] && !current[r];
        closed[r]         <= live && !capture_link[r] && capture_open[r] && !current[r];
      end

  // GRANT STAGE
  logic [R-1:0]         data_grant;
  logic [R-1:0]         link_grant;

  store_round_robin #(
    .N (R)
  ) data_arbiter (
    .clock   (core_clk),
    .reset   (core_reset),
    .request (data_eligible),
    .high    (first_eligible),
    .grant   (data_grant)
  );

  store_round_robin #(
    .N (R)
  ) link_arbiter (
    .clock   (core_clk),
    .reset   (core_reset),
    .request (link_eligible),
    .high    ('0),
    .grant   (link_grant)
  );

  assign decided     = data_grant | link_grant | closed;
  assign read_grant  = (data_grant | link_grant) & {R{!core_reset}};
  assign read_closed = closed & {R{!core_reset}};

  // RAM READS
  // The data address reaches all 96 blocks, so its multiplexer is split:
  // pairs of readers are combined after the grant and registered, and only
  // the OR of the pairs is left in front of the RAMs. The link address
  // multiplexer follows the registered grant in the cycle of the RAM read,
  // when the compare stage still holds the granted request.
  localparam int PAIRS = (R + 1) / 2;

  logic [2*PAIRS-1:0]              paired_grant;
  logic [2*PAIRS-1:0][WADDR_W-1:0] paired_address;
  logic [PAIRS-1:0][WADDR_W-1:0]   pair_address;

  always_comb begin
    paired_grant   = (2 * PAIRS)'(data_grant);
    paired_address = '0;
    for (int r = 0; r < R; r++)
      paired_address[r] = {compare_chunk[r], compare_word[r]};
  end

  always_ff @(posedge core_clk)
    for (int p = 0; p < PAIRS; p++)
      pair_address[p] <= (paired_grant[2*p] ? paired_address[2*p] : '0)
                       | (paired_grant[2*p+1] ? paired_address[2*p+1] : '0);

  always_comb begin
    data_read_address = '0;
    link_read_chunk   = '0;
    for (int p = 0; p < PAIRS; p++)
      data_read_address = data_read_address | pair_address[p];
    for (int r = 0; r < R; r++)
      if (link_reader[r])
        link_read_chunk = link_read_chunk | compare_chunk[r];
  end

  always_ff @(posedge core_clk)
    if (core_reset) begin
      data_read_enable <= 1'b0;
      data_reader      <= '0;
      link_read_enable <= 1'b0;
      link_reader      <= '0;
    end else begin
      data_read_enable <= |data_grant;
      data_reader      <= data_grant;
      link_read_enable <= |link_grant;
      link_reader      <= link_grant;
    end

endmodule
