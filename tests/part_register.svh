// A partition's register port, driven at falling edges of clk: an access holds the request until the
// acknowledge and returns the read data. The including bench declares clk and the reg_* signals.

task automatic cycles(int count);
    repeat (count) @(negedge clk);
endtask

task automatic access(bit write, bit [11:0] address, bit [15:0] data, output bit [15:0] read_data);
    @(negedge clk);
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    do @(negedge clk); while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    reg_req <= 1'b0;
endtask

task automatic write(bit [11:0] address, bit [15:0] data);
    bit [15:0] ignored;
    access(1'b1, address, data, ignored);
endtask

task automatic read(bit [11:0] address, output bit [15:0] value);
    access(1'b0, address, 16'd0, value);
endtask
