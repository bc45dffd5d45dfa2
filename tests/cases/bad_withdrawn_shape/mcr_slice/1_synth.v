// A slice netlist that still links the withdrawn 256x128 shape
module mcr_slice (input clk, input [7:0] address, input [127:0] write_data, output [127:0] read_data);
  fakeram_256x64 \u_star.u_entry.u_macro  (.clk(clk), .ce_in(1'b1), .we_in(1'b0), .addr_in(address), .wd_in(write_data[63:0]), .rd_out());
  fakeram_256x128 \u_sg_way0.u_macro  (.clk(clk), .ce_in(1'b1), .we_in(1'b0), .addr_in(address), .wd_in(write_data), .rd_out(read_data));
endmodule
