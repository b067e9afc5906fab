// fakeram_256x128 bench model

module fakeram_256x128 (
    output reg [127:0] rd_out,
    input      [7:0]   addr_in,
    input              we_in,
    input      [127:0] wd_in,
    input              clk,
    input              ce_in
);

    reg [127:0] mem [0:255];

    // Drive noise on rd_out after any cycle that is not a read, so a design
    // that samples it at the wrong time sees wrong data instead of a stale word.
    always @(posedge clk) begin
        if (ce_in && !we_in) begin
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= {$urandom, $urandom, $urandom, $urandom};
        end
        if (ce_in && we_in) begin
            mem[addr_in] <= wd_in;
        end
    end

    // Count enabled edges for the bench's reset and idle checks
    string name;
    initial name = $sformatf("%m");
    always @(posedge clk) begin
        if (ce_in) begin
            sbuf_sram_probe::enables++;
            sbuf_sram_probe::last_macro = name;
        end
    end

endmodule
