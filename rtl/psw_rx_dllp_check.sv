// DLLP checker: CRC16 and decoding of Ack, Nak and the flow-control DLLPs
module psw_rx_dllp_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  dl_state,
  input  logic        dllp_valid,
  input  logic [31:0] dllp_bytes,
  input  logic [15:0] dllp_crc,
  output logic        fc_valid,
  output logic        fc_init1,
  output logic        fc_init2,
  output logic        fc_update,
  output logic [1:0]  fc_type,
  output logic [7:0]  fc_header,
  output logic [11:0] fc_data,
  output logic        acknak_valid,
  output logic        acknak_nak,
  output logic [11:0] acknak_seq
);

  import psw_rx_pkg::*;

  logic       crc_good;
  logic       good;
  logic [7:0] dllp_type;
  logic       is_ack;
  logic       is_nak;
  logic       type_in_range;

  assign crc_good = psw_crc_pkg::dllp_crc(dllp_bytes) == dllp_crc;
  assign good = dllp_valid && crc_good && (dl_state != DL_INACTIVE);

  assign dllp_type = dllp_bytes[7:0];

  // decoding, virtual channel 0 only
  assign is_ack = dllp_type == 8'h00;
  assign is_nak = dllp_type == 8'h10;
  assign type_in_range = (dllp_type[3:0] == 4'h0) && (dllp_type[5:4] != 2'b11);
  assign fc_init1 = type_in_range && (dllp_type[7:6] == 2'b01);
  assign fc_init2 = type_in_range && (dllp_type[7:6] == 2'b11);
  assign fc_update = type_in_range && (dllp_type[7:6] == 2'b10);
  assign fc_type = dllp_type[5:4];
  assign fc_header = {dllp_bytes[13:8], dllp_bytes[23:22]};
  assign fc_data = {dllp_bytes[19:16], dllp_bytes[31:24]};

  // the credit ring is written in this cycle, so the FC fields stay unregistered
  assign fc_valid = good && (fc_init1 || fc_init2 || fc_update);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknak_valid <= 1'b0;
      acknak_nak <= 1'b0;
      acknak_seq <= '0;
    end else begin
      acknak_valid <= good && (is_ack || is_nak);
      acknak_nak <= is_nak;
      acknak_seq <= {dllp_bytes[19:16], dllp_bytes[31:24]};
    end
  end

endmodule
