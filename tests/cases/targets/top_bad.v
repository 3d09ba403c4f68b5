// Netlist of the bad top outline: a few cells of the top beside its slices and memories
module attnpool(clk, cand_tdata, res_tdata);
  input clk;
  input [1:0] cand_tdata;
  output [1:0] res_tdata;
  wire [3:0] deal;

  BUFx2_ASAP7_75t_SL \u_dealer.buffer0  (.A(cand_tdata[0]), .Y(deal[0]));
  BUFx2_ASAP7_75t_SL \u_dealer.buffer1  (.A(cand_tdata[1]), .Y(deal[1]));
  INVx1_ASAP7_75t_R \u_dealer.inverter0  (.A(deal[0]), .Y(deal[2]));
  INVx1_ASAP7_75t_R \u_dealer.inverter1  (.A(deal[3]), .Y(res_tdata[1]));
  DFFHQNx1_ASAP7_75t_R \u_dealer.state_reg  (.CLK(clk), .D(deal[2]), .QN(deal[3]));
  attnpool_slice u_slice0 (.clk(clk), .q_data(deal[1]), .r_data(res_tdata[0]));
  fakeram_256x128 \u_history_buffer.g_memory[0].u_sram.u_macro  (.clk(clk));
endmodule
