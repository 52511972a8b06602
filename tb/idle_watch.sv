// ============================================================================
// idle_watch.sv   Shut SRAMs and clock gates of idle decoder copies
// ============================================================================

`timescale 1ns/1ps

package idle_watch_pkg;

    // ========================================================================
    // Units
    // ========================================================================

    localparam int COPIES     = 8;
    localparam int UNITS      = 23;
    localparam int FIRST_GATE = 9;

    // Checking starts at the fourth rising edge of an idle window. After a
    // core reset the gates stay forced open until the two-flop synchronizer
    // has passed the release on, and after a status beat the unload state
    // ends one edge after the edge that takes the beat.
    localparam int SETTLE_CYCLES = 4;

    localparam int PRINT_LIMIT = 10;

    typedef enum int {
        SHUT,
        EXEMPT
    } rule_t;

    // Map writes from the ring reach u_ram_map and open the map staging and
    // ring-side gates with no word held, and u_cg_chin follows ch_ready.
    localparam string UNIT_NAMES [UNITS] = '{
        "u_ram_ch",      "u_ram_sum0",     "u_ram_sum1",  "u_ram_sum2",
        "u_ram_cns",     "u_ram_esa",      "u_ram_esb",   "u_ram_snp",
        "u_ram_map",
        "u_cg_lanes",    "u_cg_cnu",       "u_cg_shift",  "u_cg_synd",
        "u_cg_cns",      "u_cg_map_copy",  "u_cg_count",  "u_cg_decide",
        "u_cg_word",     "u_cg_out",
        "u_cg_chin",     "u_cg_map_stage", "u_map_gate",  "u_staging_gate"
    };

    localparam rule_t UNIT_RULES [UNITS] = '{
        SHUT,   SHUT,   SHUT,   SHUT,
        SHUT,   SHUT,   SHUT,   SHUT,
        EXEMPT,
        SHUT,   SHUT,   SHUT,   SHUT,
        SHUT,   SHUT,   SHUT,   SHUT,
        SHUT,   SHUT,
        EXEMPT, EXEMPT, EXEMPT, EXEMPT
    };

    // ========================================================================
    // Bench state
    // ========================================================================

    bit              quiet   [COPIES] = '{default: 1'b0};
    bit [UNITS-1:0]  bound   [COPIES] = '{default: '0};
    longint unsigned checked [COPIES] = '{default: 0};
    int unsigned     errors           = 0;

    function automatic void report(input string message);
        errors++;
        if (errors <= PRINT_LIMIT)
            $display("ERROR [%0.3f ns] idle watch: %s", $realtime / 1ns, message);
    endfunction

    // ========================================================================
    // Placement
    // ========================================================================

    function automatic bit is_digits(input string text);
        if (text.len() == 0) return 1'b0;
        for (int position = 0; position < text.len(); position++)
            if (text[position] < "0" || text[position] > "9") return 1'b0;
        return 1'b1;
    endfunction

    // Splits an instance path into names. Escaped flat names such as
    // "\u_dec3.u_cg_count.u_icg " hold the same dots, so the backslash and
    // the closing blank split too, and a mangled "__DOT__" counts as a dot.
    function automatic void split_path(input string path, ref string names [$]);
        string name = "";
        names = {};
        for (int position = 0; position < path.len(); position++) begin
            if (path[position] == "." || path[position] == "\\" || path[position] == " ") begin
                if (name.len() != 0) names.push_back(name);
                name = "";
            end
            else if (position + 7 <= path.len() && path.substr(position, position + 6) == "__DOT__") begin
                if (name.len() != 0) names.push_back(name);
                name = "";
                position += 6;
            end
            else begin
                name = {name, string'(path[position])};
            end
        end
        if (name.len() != 0) names.push_back(name);
    endfunction

    // The flattened gate-level netlist writes u_ram_ch as "\u_u_ram_ch" and
    // u_dec3 as "\u_u_dec3 ", so one extra prefix is dropped.
    function automatic string bare(input string name);
        if (name.len() > 4 && name.substr(0, 3) == "u_u_") return name.substr(2, name.len() - 1);
        return name;
    endfunction

    // The copy is the number of the one u_decN on the path, 0 when there is
    // none, and the unit is the one known unit name on the path.
    function automatic bit place(input string path, output int copy, output int unit, output string problem);
        string names [$];
        int    copies_seen = 0;
        int    units_seen  = 0;
        copy    = 0;
        unit    = -1;
        problem = "";
        split_path(path, names);
        foreach (names[index]) names[index] = bare(names[index]);
        foreach (names[index]) begin
            if (names[index].len() > 5 && names[index].substr(0, 4) == "u_dec" &&
                is_digits(names[index].substr(5, names[index].len() - 1))) begin
                copy = names[index].substr(5, names[index].len() - 1).atoi();
                copies_seen++;
            end
            for (int candidate = 0; candidate < UNITS; candidate++) begin
                if (names[index] == UNIT_NAMES[candidate]) begin
                    unit = candidate;
                    units_seen++;
                end
            end
        end
        if (copies_seen > 1)       problem = "more than one copy on the path";
        else if (copy >= COPIES)   problem = $sformatf("copy %0d is beyond the stack", copy);
        else if (units_seen == 0)  problem = "no known unit on the path";
        else if (units_seen > 1)   problem = "more than one unit on the path";
        return problem.len() == 0;
    endfunction

    // ========================================================================
    // Verdict
    // ========================================================================

    // Every unit of each of the bench's copies must be watched and each copy
    // must have been checked in at least one idle window. Returns the count
    // of failures, enable violations included.
    // The flattened gate-level netlist of the block writes its clock gates
    // as latches, not cells, so a run that finds no gate cell at all checks
    // the SRAMs alone and says so.
    function automatic int unsigned verdict(input int copies);
        bit    gate_cells = 1'b0;
        string counts     = "";
        for (int copy = 0; copy < COPIES; copy++)
            if (bound[copy][UNITS-1:FIRST_GATE] != '0) gate_cells = 1'b1;
        if (!gate_cells) $display("idle watch: no clock gate cells in this design, only the SRAMs are checked");

        for (int copy = 0; copy < COPIES; copy++) begin
            if (copy >= copies) begin
                if (bound[copy] != '0)
                    report($sformatf("units watched in copy %0d, which this bench does not have", copy));
                continue;
            end
            for (int unit = 0; unit < UNITS; unit++)
                if (!bound[copy][unit] && (gate_cells || unit < FIRST_GATE))
                    report($sformatf("copy %0d %s is not watched", copy, UNIT_NAMES[unit]));
            if (checked[copy] == 0) report($sformatf("copy %0d had no idle window", copy));
        end
        for (int copy = 0; copy < copies; copy++) counts = {counts, $sformatf(" %0d", checked[copy])};
        $display("idle watch: %0d errors, idle checks per copy:%s", errors, counts);
        return errors;
    endfunction

endpackage

// ============================================================================
// Checker
// ============================================================================

module idle_watch (
    input logic clk,
    input logic enable
);

    import idle_watch_pkg::*;

    int    copy         = 0;
    int    unit         = -1;
    bit    placed       = 1'b0;
    string problem      = "";
    int    quiet_cycles = 0;
    string where        = "";

    initial begin
        placed = place($sformatf("%m"), copy, unit, problem);
        if (!placed) begin
            report($sformatf("cannot place %m: %s", problem));
        end
        else begin
            bound[copy][unit] = 1'b1;
            where             = $sformatf("copy %0d %s", copy, UNIT_NAMES[unit]);
        end
    end

    // An unknown enable fails like a set one.
    always @(posedge clk) begin
        if (placed && UNIT_RULES[unit] == SHUT) begin
            if (!quiet[copy]) begin
                quiet_cycles = 0;
            end
            else begin
                if (quiet_cycles < SETTLE_CYCLES) quiet_cycles++;
                if (quiet_cycles >= SETTLE_CYCLES) begin
                    checked[copy]++;
                    if (enable !== 1'b0)
                        report($sformatf("%s enable is %b while the copy holds no word", where, enable));
                end
            end
        end
    end

endmodule

// ============================================================================
// Binding
// ============================================================================

bind ICGx1_ASAP7_75t_SL idle_watch u_idle_watch (.clk(CLK), .enable(ENA));
bind fakeram_256x128    idle_watch u_idle_watch (.clk(clk), .enable(ce_in));
bind fakeram_256x64     idle_watch u_idle_watch (.clk(clk), .enable(ce_in));
bind fakeram7_64x256    idle_watch u_idle_watch (.clk(clk), .enable(ce_in));
