// ============================================================================
// innsbruck_me_ports.svh : design port signals and the instance
// ============================================================================

logic        rst_n;
logic        rrst_n;
logic        fill_valid;
logic        fill_ready;
logic [11:0] fill_addr;
logic [31:0] fill_data;
logic        res_valid;
logic        res_ready;
logic [31:0] res_data;
logic        reg_req;
logic        reg_write;
logic [7:0]  reg_addr;
logic [31:0] reg_wdata;
logic        reg_ack;
logic [31:0] reg_rdata;
logic [8:0]  scan_in;
logic [8:0]  scan_out;
logic        scan_en;
logic        test_mode;

innsbruck_me dut (.*);
