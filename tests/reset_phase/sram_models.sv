// SRAM models for the reset phase bench

// Drive noise on rd_out after any cycle that is not a read, as the bench's own models do. The noise comes from a
// counter instead of $urandom, so that the two copies of the block read the same words.
module fakeram_256x128 (
    output reg [127:0] rd_out,
    input      [7:0]   addr_in,
    input              we_in,
    input      [127:0] wd_in,
    input              clk,
    input              ce_in
);

    reg [127:0] mem [0:255];
    reg [31:0]  noise = 32'h2545_f491;

    always @(posedge clk) begin
        noise <= noise * 32'd1664525 + 32'd1013904223;
        if (ce_in && !we_in) begin
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= {noise, ~noise, {noise[15:0], noise[31:16]}, noise ^ 32'h5a5a_5a5a};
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

module fakeram_256x64 (
    output reg [63:0] rd_out,
    input      [7:0]  addr_in,
    input             we_in,
    input      [63:0] wd_in,
    input             clk,
    input             ce_in
);

    reg [63:0] mem [0:255];
    reg [31:0] noise = 32'h7f4a_7c15;

    always @(posedge clk) begin
        noise <= noise * 32'd1664525 + 32'd1013904223;
        if (ce_in && !we_in) begin
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= {noise, ~noise};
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
