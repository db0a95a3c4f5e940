// Top ports for the testbenches

// Inputs at rest
// A bench that drives the inputs from its own processes defines HCMP_INPUTS_AT_REST and gets
// them declared here. A bench that drives some of them continuously declares its own inputs.
`ifdef HCMP_INPUTS_AT_REST
logic              clk_tdc_a = 1'b0;
logic              clk_tdc_b = 1'b0;
logic              clk_rd = 1'b0;
logic              hclk = 1'b0;
logic              scan_clk = 1'b0;
logic              tdc_rst_n = 1'b0;
logic              rd_rst_n = 1'b0;
logic              hresetn = 1'b0;
logic [NPIX-1:0]   pix_valid = '0;
logic [8*NPIX-1:0] pix_bin = '0;
logic              rd_ready = 1'b1;
logic              hsel = 1'b0;
logic [11:0]       haddr = '0;
logic [1:0]        htrans = '0;
logic              hwrite = 1'b0;
logic [2:0]        hsize = 3'd2;
logic [2:0]        hburst = 3'd0;
logic [3:0]        hprot = 4'd0;
logic [31:0]       hwdata = '0;
logic              hready = 1'b1;
logic              scan_mode = 1'b0;
logic              scan_en = 1'b0;
logic [CHAINS-1:0] scan_in = '0;
`endif

// Outputs
logic [NPIX-1:0]   pix_gate;
logic [31:0]       rd_data;
logic              rd_valid;
logic              rd_last;
logic [31:0]       hrdata;
logic              hreadyout;
logic              hresp;
logic              irq;
logic [CHAINS-1:0] scan_out;

hcmp dut (.*);
