`timescale 1ns/1ps

module xprop_tb;

    reg         clk = 1'b0;
    reg         cfg_clk = 1'b0;
    reg         rst_n;
    reg         cfg_rst_n;
    reg  [47:0] smp_target = 48'd0;
    reg  [47:0] smp_reference = 48'd0;
    reg         smp_strobe = 1'b0;
    reg         res_ready = 1'b1;
    reg         reg_req = 1'b0;
    reg         reg_write;
    reg  [7:0]  reg_addr;
    reg  [31:0] reg_wdata;
    wire        res_valid;
    wire [31:0] res_delay;
    wire [15:0] res_amplitude;
    wire        res_in_range;
    wire        reg_ack;
    wire [31:0] reg_rdata;
    wire [7:0]  scan_out;
    reg  [31:0] expected_id;

    // Idle request fields and the scan inputs stay unknown, as the interface
    // allows, so that none of them can reach a control output unseen.
    tof_ranging dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .smp_target    (smp_target),
        .smp_reference (smp_reference),
        .smp_strobe    (smp_strobe),
        .res_valid     (res_valid),
        .res_ready     (res_ready),
        .res_delay     (res_delay),
        .res_amplitude (res_amplitude),
        .res_in_range  (res_in_range),
        .cfg_clk       (cfg_clk),
        .cfg_rst_n     (cfg_rst_n),
        .reg_req       (reg_req),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_ack       (reg_ack),
        .reg_rdata     (reg_rdata),
        .scan_enable   (1'b0),
        .scan_mode     (1'b0),
        .scan_in       (8'bx),
        .scan_out      (scan_out)
    );

    always #3.65 clk = ~clk;
    always #10 cfg_clk = ~cfg_clk;

    // samples change every cycle
    always @(posedge clk) begin
        smp_target <= {$random, $random};
        smp_reference <= {$random, $random};
    end

    // unknown outputs
    reg     checking = 1'b0;
    integer errors = 0;
    integer results = 0;

    always @(clk or cfg_clk) begin
        if (checking) begin
            if (^{res_valid, reg_ack} === 1'bx) begin
                if (errors < 10)
                    $display("%0t: res_valid %b, reg_ack %b", $time, res_valid, reg_ack);
                errors = errors + 1;
            end
            if (res_valid === 1'b1 && ^{res_delay, res_amplitude, res_in_range} === 1'bx) begin
                if (errors < 10)
                    $display("%0t: result unknown while res_valid is high: %h %h %b", $time, res_delay, res_amplitude, res_in_range);
                errors = errors + 1;
            end
            if (reg_ack === 1'b1 && reg_write === 1'b0 && ^reg_rdata === 1'bx) begin
                if (errors < 10)
                    $display("%0t: reg_rdata %h while reg_ack is high", $time, reg_rdata);
                errors = errors + 1;
            end
        end
    end

    always @(posedge clk)
        if (res_valid === 1'b1 && res_ready)
            results = results + 1;

    task fail(input [8*64-1:0] message);
        begin
            $display("XPROP FAIL: %0s", message);
            $fatal(1);
        end
    endtask

    task access(input write, input [7:0] addr, input [31:0] data, output [31:0] rdata);
        integer edges;
        begin
            @(posedge cfg_clk);
            #1;
            reg_write = write;
            reg_addr = addr;
            reg_wdata = write ? data : 32'bx;
            reg_req = 1'b1;
            edges = 0;
            while (reg_ack !== 1'b1) begin
                @(posedge cfg_clk);
                edges = edges + 1;
                if (edges > 100)
                    fail("no reg_ack");
            end
            rdata = reg_rdata;
            #1;
            reg_req = 1'b0;
            reg_write = 1'bx;
            reg_addr = 8'bx;
            reg_wdata = 32'bx;
            while (reg_ack !== 1'b0) begin
                @(posedge cfg_clk);
                edges = edges + 1;
                if (edges > 200)
                    fail("reg_ack stays high");
            end
        end
    endtask

    task strobe;
        begin
            @(posedge clk);
            #1;
            smp_strobe = 1'b1;
            @(posedge clk);
            #1;
            smp_strobe = 1'b0;
        end
    endtask

    task wait_result(input integer count);
        integer cycles;
        begin
            cycles = 0;
            while (results < count) begin
                @(posedge clk);
                cycles = cycles + 1;
                if (cycles > 2000)
                    fail("no result");
            end
        end
    endtask

    reg [31:0] data;

    initial begin
        // both resets from time 0, with every register unknown
        rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        #1;
        checking = 1'b1;
        #200;
        rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        repeat (4) @(posedge cfg_clk);

        // release 1.1 passes +id=54460302
        if (!$value$plusargs("id=%h", expected_id))
            expected_id = 32'h5446_0301;
        access(1'b0, 8'h00, 32'd0, data);
        if (data !== expected_id)
            fail("ID reads wrong");
        access(1'b1, 8'h03, 32'd0, data);
        access(1'b1, 8'h01, 32'd1, data);

        // a single-shot measurement to its result
        strobe;
        wait_result(1);
        access(1'b0, 8'h02, 32'd0, data);

        // the compute reset alone, in the middle of a capture
        strobe;
        repeat (100) @(posedge clk);
        #2;
        rst_n = 1'b0;
        repeat (8) @(posedge clk);
        #2;
        rst_n = 1'b1;
        repeat (4) @(posedge clk);
        access(1'b0, 8'h02, 32'd0, data);

        // the register port reset alone
        #3;
        cfg_rst_n = 1'b0;
        repeat (4) @(posedge cfg_clk);
        #3;
        cfg_rst_n = 1'b1;
        repeat (2) @(posedge cfg_clk);
        access(1'b0, 8'h00, 32'd0, data);
        repeat (20) @(posedge clk);

        if (errors != 0)
            fail("a control output was unknown");
        $display("XPROP PASS: %0d result, no unknown control output after reset", results);
        $finish;
    end

endmodule
