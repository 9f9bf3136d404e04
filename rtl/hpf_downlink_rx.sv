// Downlink word decoder with the bunch-crossing and orbit counters.
// The downlink reset is synchronized into dl_clk and acts as a synchronous clear of the
// decoder and the event write, so the FIFO write side never changes asynchronously.
// The counters follow every dl_clk edge and are cleared by the core reset only. An event
// is written into the FIFO one edge after its word is sampled.
module hpf_downlink_rx
  import hpf_pkg::*;
(
  input  logic                   dl_clk,
  input  logic                   reset_n,
  input  logic                   dl_rst_n,
  input  logic [15:0]            dl_data,
  output logic                   event_write,
  output logic [EVENT_WIDTH-1:0] event_word,
  output logic                   downlink_released
);

  // Downlink reset, sampled like data: the core reset is at least eight dl_clk periods long
  hpf_sync #(
    .WIDTH (1),
    .HAS_RESET (1'b0)
  ) u_downlink_reset_sync (
    .clk (dl_clk),
    .reset_n (1'b1),
    .data_in (dl_rst_n),
    .data_out (downlink_released)
  );

  // Input register
  logic [15:0] word;

  always_ff @(posedge dl_clk) begin
    word <= dl_data;
  end

  // Decode
  logic       config_pending;
  logic [7:0] config_address;
  logic       decoding;
  logic       is_trigger;
  logic       is_orbit_sync;
  logic       is_address;
  logic       is_data;

  assign decoding = downlink_released && !config_pending;
  assign is_trigger = decoding && word[15:12] == CODE_TRIGGER;
  assign is_orbit_sync = decoding && word[15:12] == CODE_ORBIT_SYNC;
  assign is_address = decoding && word[15:12] == CODE_CONFIG_ADDRESS;
  assign is_data = downlink_released && config_pending;

  always_ff @(posedge dl_clk or negedge reset_n) begin
    if (!reset_n) begin
      config_pending <= 1'b0;
      config_address <= '0;
    end else begin
      config_pending <= is_address;
      if (is_address) begin
        config_address <= word[7:0];
      end
    end
  end

  // Bunch crossing and orbit of the edge that sampled the word
  logic [11:0] crossing;
  logic [31:0] orbit;
  logic [11:0] crossing_now;
  logic [31:0] orbit_now;

  always_comb begin
    if (is_orbit_sync || crossing == LAST_CROSSING) begin
      crossing_now = '0;
      orbit_now = orbit + 1'b1;
    end else begin
      crossing_now = crossing + 1'b1;
      orbit_now = orbit;
    end
  end

  always_ff @(posedge dl_clk or negedge reset_n) begin
    if (!reset_n) begin
      crossing <= '0;
      orbit <= '0;
    end else begin
      crossing <= crossing_now;
      orbit <= orbit_now;
    end
  end

  // Event to the FIFO
  assign event_write = is_trigger || is_data;
  assign event_word = is_trigger ? {1'b1, orbit_now, crossing_now} : {1'b0, 20'h0, config_address, word};

endmodule
