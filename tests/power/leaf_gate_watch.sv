// ============================================================================
// leaf_gate_watch.sv   Leaf clock gates shut at idle, known after reset
// ============================================================================

`timescale 1ns/1ps

package leaf_gate_watch_pkg;

    // ========================================================================
    // Settings
    // ========================================================================

`ifdef IDLE_WATCH
    localparam int COPIES        = idle_watch_pkg::COPIES;
    localparam int SETTLE_CYCLES = idle_watch_pkg::SETTLE_CYCLES;
`else
    localparam int COPIES        = 8;
`endif

    localparam int PRINT_LIMIT = 10;

    // ========================================================================
    // Bench state
    // ========================================================================

    string           gate_path  [$];
    longint unsigned gate_rises [$];
    longint unsigned gate_seen  [$];
    logic            gate_level [$];
    int              members    [COPIES][$];

    int unsigned     blocks       [COPIES] = '{default: 0};
    longint unsigned idle_checks  [COPIES] = '{default: 0};
    longint unsigned known_checks          = 0;
    int unsigned     never_known           = 0;
    int unsigned     errors                = 0;
    int unsigned     watchers              = 0;
    int unsigned     finished              = 0;

    // Under IDLE_WATCH the idle watch counts the error too, so the bench's
    // own verdict fails.
    function automatic void report(input string message);
        errors++;
`ifdef IDLE_WATCH
        idle_watch_pkg::report({"leaf gate ", message});
`else
        if (errors <= PRINT_LIMIT)
            $display("ERROR [%0.3f ns] leaf gate watch: %s", $realtime / 1ns, message);
`endif
    endfunction

    // ========================================================================
    // Placement
    // ========================================================================

    // Escaped flat names such as "\g_lane[5].u_cn.g_planes[0].u_gate.u_icg "
    // hold the same dots, so the backslash and the closing blank split too,
    // and a mangled "__DOT__" counts as a dot.
    function automatic void split_names(input string path, output string names [$]);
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

    // The copy is the number of the one u_decN on the path, 0 when there is
    // none. The flattened netlist writes u_dec3 as u_u_dec3.
    function automatic bit place(input string path, output int copy, output string problem);
        string names [$];
        int    copies_seen = 0;
        copy    = 0;
        problem = "";
        split_names(path, names);
        foreach (names[index]) begin
            string name   = names[index];
            string digits = "";
            bit    number = 1'b1;
            if (name.len() > 4 && name.substr(0, 3) == "u_u_") name = name.substr(2, name.len() - 1);
            if (name.len() <= 5 || name.substr(0, 4) != "u_dec") continue;
            digits = name.substr(5, name.len() - 1);
            for (int position = 0; position < digits.len(); position++)
                if (digits[position] < "0" || digits[position] > "9") number = 1'b0;
            if (!number) continue;
            copy = digits.atoi();
            copies_seen++;
        end
        if (copies_seen > 1)     problem = "more than one copy on the path";
        else if (copy >= COPIES) problem = $sformatf("copy %0d is beyond the stack", copy);
        return problem.len() == 0;
    endfunction

    // The watch's own instance name is dropped from the path it reports.
    function automatic int enrol(input string path, input logic level);
        int    copy;
        int    id;
        string problem;
        for (int position = path.len() - 1; position > 0; position--) begin
            if (path[position] == ".") begin
                path = path.substr(0, position - 1);
                break;
            end
        end
        if (!place(path, copy, problem)) begin
            report($sformatf("cannot place %s: %s", path, problem));
            return -1;
        end
        id = gate_path.size();
        gate_path.push_back(path);
        gate_rises.push_back(0);
        gate_seen.push_back(0);
        gate_level.push_back(level);
        members[copy].push_back(id);
        return id;
    endfunction

    // ========================================================================
    // Idle windows
    // ========================================================================

`ifdef IDLE_WATCH
    // Called once the clock edges of a quiet core cycle have settled. A gate
    // whose output rose since the last call, or is not 0 now, fails in a
    // settled window, and every call sets the count that the next one
    // compares with.
    function automatic void judge_idle(input int copy, input bit settled);
        foreach (members[copy][index]) begin
            int id = members[copy][index];
            if (settled) begin
                idle_checks[copy]++;
                if (gate_rises[id] != gate_seen[id])
                    report($sformatf("%s output rose %0d times in an idle core cycle of copy %0d",
                                     gate_path[id], gate_rises[id] - gate_seen[id], copy));
                else if (gate_level[id] !== 1'b0)
                    report($sformatf("%s output is %b in an idle core cycle of copy %0d",
                                     gate_path[id], gate_level[id], copy));
            end
            gate_seen[id] = gate_rises[id];
        end
    endfunction
`endif

    // ========================================================================
    // Verdict
    // ========================================================================

    // Printed by the last final block, once every watch has added its
    // counts. Findings made at the end come after the bench's verdict, so
    // the Makefile reads this line. Every copy that holds a block must hold
    // leaf gates, and under IDLE_WATCH must have been checked idle.
    function automatic void summarize();
        string gates_text = "";
        string idle_text  = "";
        int    last_copy  = -1;
        if (++finished != watchers) return;

        for (int copy = 0; copy < COPIES; copy++) if (blocks[copy] != 0) last_copy = copy;
        if (last_copy < 0) report("no decoder block found");
        if (gate_path.size() == 0) report("no leaf gate found");
        for (int copy = 0; copy <= last_copy; copy++) begin
            if (blocks[copy] == 0) continue;
            if (members[copy].size() == 0) report($sformatf("copy %0d has no leaf gate", copy));
`ifdef IDLE_WATCH
            if (idle_checks[copy] == 0) report($sformatf("copy %0d had no idle window", copy));
`endif
            gates_text = {gates_text, $sformatf(" %0d", members[copy].size())};
            idle_text  = {idle_text, $sformatf(" %0d", idle_checks[copy])};
        end

`ifdef IDLE_WATCH
        $display("leaf gate watch: %0d errors, gates per copy:%s, idle checks per copy:%s, known checks %0d, never known %0d",
                 errors, gates_text, idle_text, known_checks, never_known);
`else
        $display("leaf gate watch: %0d errors, gates per copy:%s, known checks %0d, never known %0d, idle not checked",
                 errors, gates_text, known_checks, never_known);
`endif
    endfunction

endpackage

// ============================================================================
// Gate checker
// ============================================================================

module leaf_gate_watch (
    input logic clk,
    input logic enable,
    input logic test_enable,
    input logic gated
);

    import leaf_gate_watch_pkg::*;

    int              id     = -1;
    bit              known  = 1'b0;
    longint unsigned checks = 0;

    initial begin
        watchers++;
        id = enrol($sformatf("%m"), gated);
    end

    // The output after the edge is formed here from the clock and the
    // inputs that the latch held, because the output settles only after this
    // process has run. A process on the output or a read of the latch made
    // the stack's four-state runs two to three times slower on 2112 gates.
    // Checking starts at an edge that reaches 1, because before the core
    // reset the root gate passes an unknown clock, and an enable tied to 1
    // is known from the start.
    always @(posedge clk) begin
        if (known) begin
            checks++;
            if ($isunknown(enable))
                report($sformatf("%s enable is %b at a clock edge after reset", name(), enable));
            if ($isunknown(clk & (enable | test_enable)))
                report($sformatf("%s output is %b after a clock edge after reset", name(),
                                 clk & (enable | test_enable)));
        end
        else if (clk === 1'b1 && !$isunknown(enable)) begin
            known = 1'b1;
        end
    end

`ifdef IDLE_WATCH
    always @(gated) begin
        if (id >= 0) begin
            if (gated !== 1'b0) gate_rises[id]++;
            gate_level[id] = gated;
        end
    end
`endif

    function automatic string name();
        return id >= 0 ? gate_path[id] : $sformatf("%m");
    endfunction

    final begin
        known_checks += checks;
        if (!known) begin
            never_known++;
            report($sformatf("%s enable was never known at a clock edge", name()));
        end
        summarize();
    end

endmodule

// ============================================================================
// Block checker
// ============================================================================

// The root gate above a leaf gate stops the leaf's input clock at idle, so
// idle cycles are counted on the block's core clock, as the idle watch
// counts them for the root gates. A leaf gate left open under a shut root
// gate therefore gives no edge and passes.
module leaf_block_watch (
    input logic clk
);

    import leaf_gate_watch_pkg::*;

    int    copy    = 0;
    bit    placed  = 1'b0;
    string problem = "";
    int    edges   = 0;

    initial begin
        watchers++;
        placed = place($sformatf("%m"), copy, problem);
        if (!placed) report($sformatf("cannot place %m: %s", problem));
        else         blocks[copy]++;
    end

    // Every gate has enrolled by the second edge.
    always @(posedge clk) begin
        if (edges < 2) begin
            edges++;
            if (edges == 2 && placed && members[copy].size() == 0)
                report($sformatf("copy %0d has no leaf gate", copy));
        end
    end

`ifdef IDLE_WATCH
    int quiet_cycles = 0;
    bit settled      = 1'b0;
    bit due          = 1'b0;

    always @(posedge clk) begin
        if (placed) begin
            if (!idle_watch_pkg::quiet[copy])      quiet_cycles = 0;
            else if (quiet_cycles < SETTLE_CYCLES) quiet_cycles++;
            if (quiet_cycles != 0) begin
                settled = quiet_cycles >= SETTLE_CYCLES;
                due    <= !due;
            end
        end
    end

    always @(due) judge_idle(copy, settled);
`endif

    final summarize();

endmodule

// ============================================================================
// Binding
// ============================================================================

bind ICGx4_ASAP7_75t_SL leaf_gate_watch  u_leaf_gate_watch  (.clk(CLK), .enable(ENA), .test_enable(SE), .gated(GCLK));
bind kakapo             leaf_block_watch u_leaf_block_watch (.clk(clk_core));
