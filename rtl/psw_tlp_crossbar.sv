// TLP crossbar: every stream is registered in its source slice, steered by
// the destination tag that travels with it, and registered again in the
// slice of its output. Output Y takes the three other ports and the
// completer, and the local output takes any port's stream.
module psw_tlp_crossbar (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       ig_valid,
  input  logic [3:0]       ig_sop,
  input  logic [3:0]       ig_eop,
  input  logic [3:0][31:0] ig_data,
  input  logic [3:0][2:0]  ig_dest,

  input  logic             completion_valid,
  input  logic             completion_sop,
  input  logic             completion_eop,
  input  logic [31:0]      completion_data,
  input  logic [1:0]       completion_port,

  output logic [3:0]       eg_valid,
  output logic [3:0]       eg_sop,
  output logic [3:0]       eg_eop,
  output logic [3:0][31:0] eg_data,

  output logic             local_valid,
  output logic             local_sop,
  output logic             local_eop,
  output logic [31:0]      local_data,
  output logic [1:0]       local_source,
  output logic             local_config
);

  // Source registers, one set per port slice
  logic [3:0]       source_valid;
  logic [3:0]       source_sop;
  logic [3:0]       source_eop;
  logic [3:0][31:0] source_data;
  logic [3:0][2:0]  source_dest;

  for (genvar port = 0; port < 4; port++) begin : g_source
    logic        valid_q;
    logic        sop_q;
    logic        eop_q;
    logic [31:0] data_q;
    logic [2:0]  dest_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        sop_q   <= 1'b0;
        eop_q   <= 1'b0;
        data_q  <= '0;
        dest_q  <= '0;
      end else begin
        valid_q <= ig_valid[port];
        sop_q   <= ig_sop[port];
        eop_q   <= ig_eop[port];
        data_q  <= ig_data[port];
        dest_q  <= ig_dest[port];
      end
    end

    assign source_valid[port] = valid_q;
    assign source_sop[port]   = sop_q;
    assign source_eop[port]   = eop_q;
    assign source_data[port]  = data_q;
    assign source_dest[port]  = dest_q;
  end

  // Completer source register
  logic        completer_valid_q;
  logic        completer_sop_q;
  logic        completer_eop_q;
  logic [31:0] completer_data_q;
  logic [1:0]  completer_port_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      completer_valid_q <= 1'b0;
      completer_sop_q   <= 1'b0;
      completer_eop_q   <= 1'b0;
      completer_data_q  <= '0;
      completer_port_q  <= '0;
    end else begin
      completer_valid_q <= completion_valid;
      completer_sop_q   <= completion_sop;
      completer_eop_q   <= completion_eop;
      completer_data_q  <= completion_data;
      completer_port_q  <= completion_port;
    end
  end

  // Egress outputs
  // Slot Y of output Y is the completer, as in the arbiter. The arbiters
  // keep streams into one port from overlapping, so the select is one-hot.
  for (genvar output_port = 0; output_port < 4; output_port++) begin : g_output
    logic [3:0]  select;
    logic        valid_next;
    logic        sop_next;
    logic        eop_next;
    logic [31:0] data_next;
    logic        valid_q;
    logic        sop_q;
    logic        eop_q;
    logic [31:0] data_q;

    always_comb begin
      for (int slot = 0; slot < 4; slot++) begin
        if (slot == output_port) begin
          select[slot] = completer_valid_q && (completer_port_q == 2'(output_port));
        end else begin
          select[slot] = source_valid[slot] && (source_dest[slot] == 3'(output_port));
        end
      end
      valid_next = |select;
      sop_next   = 1'b0;
      eop_next   = 1'b0;
      data_next  = '0;
      for (int slot = 0; slot < 4; slot++) begin
        if (slot == output_port) begin
          sop_next  = sop_next | (select[slot] & completer_sop_q);
          eop_next  = eop_next | (select[slot] & completer_eop_q);
          data_next = data_next | ({32{select[slot]}} & completer_data_q);
        end else begin
          sop_next  = sop_next | (select[slot] & source_sop[slot]);
          eop_next  = eop_next | (select[slot] & source_eop[slot]);
          data_next = data_next | ({32{select[slot]}} & source_data[slot]);
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        sop_q   <= 1'b0;
        eop_q   <= 1'b0;
        data_q  <= '0;
      end else begin
        valid_q <= valid_next;
        sop_q   <= sop_next;
        eop_q   <= eop_next;
        data_q  <= data_next;
        single_source: assert ((select & (select - 1'b1)) == '0);
      end
    end

    assign eg_valid[output_port] = valid_q;
    assign eg_sop[output_port]   = sop_q;
    assign eg_eop[output_port]   = eop_q;
    assign eg_data[output_port]  = data_q;
  end

  // Local output
  logic [3:0]  local_select;
  logic        local_sop_next;
  logic        local_eop_next;
  logic [31:0] local_data_next;
  logic [1:0]  local_source_next;
  logic        local_config_next;

  always_comb begin
    local_sop_next    = 1'b0;
    local_eop_next    = 1'b0;
    local_data_next   = '0;
    local_source_next = 2'd0;
    local_config_next = 1'b0;
    for (int port = 0; port < 4; port++) begin
      local_select[port] = source_valid[port] && source_dest[port][2];
      local_sop_next     = local_sop_next | (local_select[port] & source_sop[port]);
      local_eop_next     = local_eop_next | (local_select[port] & source_eop[port]);
      local_data_next    = local_data_next | ({32{local_select[port]}} & source_data[port]);
      local_source_next  = local_source_next | ({2{local_select[port]}} & 2'(port));
      local_config_next  = local_config_next | (local_select[port] & source_dest[port][0]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_valid  <= 1'b0;
      local_sop    <= 1'b0;
      local_eop    <= 1'b0;
      local_data   <= '0;
      local_source <= '0;
      local_config <= 1'b0;
    end else begin
      local_valid  <= |local_select;
      local_sop    <= local_sop_next;
      local_eop    <= local_eop_next;
      local_data   <= local_data_next;
      local_source <= local_source_next;
      local_config <= local_config_next;
      single_local_source: assert ((local_select & (local_select - 1'b1)) == '0);
    end
  end

endmodule
