// Configuration registers written from downlink events
module hpf_config
  import hpf_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       event_valid,
  input  logic [EVENT_WIDTH-1:0]     event_word,
  output logic [7:0]                 link_id,
  output logic [PORT_COUNT-1:0]      port_enable,
  output logic [OCCUPANCY_WIDTH-1:0] watermark [PORT_COUNT]
);

  logic       config_write;
  logic [7:0] address;
  logic [15:0] data;

  assign config_write = event_valid && !event_word[EVENT_TRIGGER_BIT];
  assign address = event_word[23:16];
  assign data = event_word[15:0];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      link_id <= '0;
      port_enable <= '1;
    end else if (config_write) begin
      if (address == ADDRESS_LINK_ID) begin
        link_id <= data[7:0];
      end
      if (address == ADDRESS_PORT_ENABLE) begin
        port_enable <= data;
      end
    end
  end

  for (genvar port = 0; port < PORT_COUNT; port++) begin : g_watermark
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        watermark[port] <= WATERMARK_RESET;
      end else if (config_write && address == ADDRESS_WATERMARK + 8'(port)) begin
        watermark[port] <= data[OCCUPANCY_WIDTH-1:0];
      end
    end
  end

endmodule
