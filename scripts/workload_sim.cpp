#include <cstdint>
#include <cstdio>
#include <memory>
#include <string>

#include "verilated.h"
#include "verilated_saif_c.h"
#include "Vbench.h"
#include "Vbench___024root.h"

// In cycle mode the trace time advances by one unit at each rising edge of
// clk_core, and the trace is dumped only while the clock is low. A net's time
// at 1 is then the count of edges at which it was 1 just before the edge.
// The few steps taken inside one low phase add less than one unit over the
// whole run, so the reader rounds.
static const uint64_t CYCLE = uint64_t(1) << 32;

static std::string plusarg(VerilatedContext& context, const std::string& name) {
    const std::string match = context.commandArgsPlusMatch((name + "=").c_str());
    return match.empty() ? match : match.substr(name.size() + 2);
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::string path = plusarg(*context, "saif");
    const bool cycles = plusarg(*context, "sample") == "cycles";
    if (path.empty()) {
        std::printf("workload-sim: no +saif= file given\n");
        return 2;
    }

    const std::unique_ptr<Vbench> top{new Vbench{context.get(), ""}};
    VerilatedSaifC saif;
    top->trace(&saif, 2);
    saif.dumpvars(1, "acq_tb.dut");
    saif.open(path.c_str());
    if (!saif.isOpen()) {
        std::printf("workload-sim: cannot write %s\n", path.c_str());
        return 2;
    }

    // MAIN LOOP

    uint64_t edges = 0, step = 0;
    bool clock = false;
    while (!context->gotFinish()) {
        top->eval();
        if (cycles) {
            const bool level = top->rootp->acq_tb__DOT__clk_core;
            if (level && !clock) {
                ++edges;
                step = 0;
            }
            clock = level;
            if (!level) saif.dump(edges * CYCLE + ++step);
        } else {
            saif.dump(context->time());
        }
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    // A run that ends in a high phase still owes the last edge its sample.
    if (cycles && clock) saif.dump(edges * CYCLE + ++step);
    top->final();
    saif.close();

    if (!context->gotFinish()) {
        std::printf("workload-sim: the bench ran out of events before $finish\n");
        return 3;
    }
    if (cycles) std::printf("workload-sim: %llu rising edges of clk_core\n", (unsigned long long)edges);
    return 0;
}
