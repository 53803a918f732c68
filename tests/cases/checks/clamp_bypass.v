// Clamp structure case: one slice output also bypasses its clamp
module dir_top(clk_core, scan_mode, power_status, power_traffic, req_valid, status_out, traffic_out, rsp_bypass);
  input clk_core;
  input scan_mode;
  input power_status;
  input power_traffic;
  input req_valid;
  output [2:0] status_out;
  output [3:0] traffic_out;
  output rsp_bypass;
  wire status_enable;
  wire traffic_low;
  wire traffic_enable;
  wire traffic_enable_buffered;
  wire req_ready_raw;
  wire req_ready_buffered;
  wire rsp_valid_raw;
  wire [1:0] rsp_data_raw;
  wire idle_raw;
  wire [1:0] ecc_location_raw;
  OR2x2_ASAP7_75t_R u_status_or (.A(power_status), .B(scan_mode), .Y(status_enable));
  NOR2x1_ASAP7_75t_R u_traffic_nor (.A(power_traffic), .B(scan_mode), .Y(traffic_low));
  INVx2_ASAP7_75t_SL u_traffic_inv (.A(traffic_low), .Y(traffic_enable));
  BUFx4_ASAP7_75t_R u_traffic_buf (.A(traffic_enable), .Y(traffic_enable_buffered));
  dir_slice u_slice0 (.clk_core(clk_core), .req_valid(req_valid), .req_ready(req_ready_raw), .rsp_valid(rsp_valid_raw),
    .rsp_data(rsp_data_raw), .idle(idle_raw), .ecc_location({ ecc_location_raw[1], ecc_location_raw[0] }));
  BUFx2_ASAP7_75t_R hold_buffer (.A(req_ready_raw), .Y(req_ready_buffered));
  AND2x2_ASAP7_75t_R \g_clamp[0].u_traffic_clamp.g_bit[0].u_and  (.A(req_ready_buffered), .B(traffic_enable), .Y(traffic_out[0]));
  AND2x2_ASAP7_75t_R \g_clamp[0].u_traffic_clamp.g_bit[1].u_and  (.A(rsp_valid_raw), .B(traffic_enable_buffered), .Y(traffic_out[1]));
  AND2x2_ASAP7_75t_R \g_clamp[0].u_traffic_clamp.g_bit[2].u_and  (.A(rsp_data_raw[0]), .B(traffic_enable), .Y(traffic_out[2]));
  AND2x2_ASAP7_75t_R \g_clamp[0].u_traffic_clamp.g_bit[3].u_and  (.A(rsp_data_raw[1]), .B(traffic_enable_buffered), .Y(traffic_out[3]));
  AND2x2_ASAP7_75t_R \g_clamp[0].u_status_clamp.g_bit[0].u_and  (.A(idle_raw), .B(status_enable), .Y(status_out[0]));
  AND2x2_ASAP7_75t_R \g_clamp[0].u_status_clamp.g_bit[1].u_and  (.A(ecc_location_raw[0]), .B(status_enable), .Y(status_out[1]));
  AND2x2_ASAP7_75t_R \g_clamp[0].u_status_clamp.g_bit[2].u_and  (.A(ecc_location_raw[1]), .B(status_enable), .Y(status_out[2]));
  BUFx2_ASAP7_75t_R u_bypass (.A(rsp_data_raw[1]), .Y(rsp_bypass));
endmodule
