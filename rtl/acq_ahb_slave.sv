// AHB-Lite slave in front of the register file
//
// An accepted word transfer keeps its address and direction in registers for the data phase,
// and acq_regs ends it with done or error, at once for hclk registers and after the crossing
// for core-domain ones. A transfer of another size, or to an unaligned address, never reaches
// acq_regs and gets the two-cycle ERROR response here.
module acq_ahb_slave (
    input  logic        hclk,
    input  logic        hresetn,

    // AHB-Lite
    input  logic        hsel,
    input  logic [15:0] haddr,
    // SEQ and NONSEQ are served alike, so htrans[0] is not read
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [1:0]  htrans,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic        hreadyout,
    output logic [31:0] hrdata,
    output logic        hresp,

    // data phase towards acq_regs
    output logic        bus_valid,
    output logic        bus_write,
    output logic [15:2] bus_addr,
    output logic [31:0] bus_wdata,
    input  logic        bus_done,
    input  logic        bus_error,
    input  logic [31:0] bus_rdata
);

    logic accept;
    logic word_access;
    logic size_error;
    logic error_tail;
    logic error_first;

    assign accept = hsel && hready && htrans[1];
    assign word_access = (hsize == 3'd2) && (haddr[1:0] == 2'b00);
    assign error_first = size_error || (bus_valid && bus_error);

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            bus_valid <= 1'b0;
            bus_write <= 1'b0;
            bus_addr <= 14'd0;
            size_error <= 1'b0;
            error_tail <= 1'b0;
        end else begin
            error_tail <= error_first;
            size_error <= 1'b0;
            if (bus_valid && (bus_done || bus_error)) begin
                bus_valid <= 1'b0;
            end
            if (accept) begin
                bus_valid <= word_access;
                size_error <= !word_access;
                bus_write <= hwrite;
                bus_addr <= haddr[15:2];
            end
        end
    end

    assign bus_wdata = hwdata;
    assign hrdata = bus_rdata;
    assign hreadyout = !(error_first || (bus_valid && !bus_done));
    assign hresp = error_first || error_tail;

endmodule
