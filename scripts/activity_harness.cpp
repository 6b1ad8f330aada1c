// Testbench harness with an activity window

#include "Vits_scrubber_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

static std::string plusarg(VerilatedContext& context, const std::string& name) {
    const std::string match = context.commandArgsPlusMatch((name + "=").c_str());
    if (match.empty()) return "";
    return match.substr(name.size() + 2);
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vits_scrubber_tb> top{new Vits_scrubber_tb{context.get(), "TOP"}};

    // read the window and the file
    const std::string file = plusarg(*context, "activity_file");
    const std::string scope = plusarg(*context, "activity_scope");
    const std::string from_text = plusarg(*context, "activity_from_ns");
    const std::string to_text = plusarg(*context, "activity_to_ns");
    if (file.empty() || from_text.empty() || to_text.empty()) {
        std::fprintf(stderr, "activity harness: +activity_file, +activity_from_ns and +activity_to_ns are needed\n");
        return 2;
    }
    const double ticks_per_ns = std::pow(10.0, -9 - context->timeprecision());
    const uint64_t from = static_cast<uint64_t>(std::llround(std::atof(from_text.c_str()) * ticks_per_ns));
    const uint64_t to = static_cast<uint64_t>(std::llround(std::atof(to_text.c_str()) * ticks_per_ns));
    if (to <= from) {
        std::fprintf(stderr, "activity harness: empty window %s to %s ns\n", from_text.c_str(), to_text.c_str());
        return 2;
    }

    // Times in the file count from the window's start, so that its duration is the window's own
    // length. The edge at the start belongs to the cycle before the window, the one at the end
    // to the window.
    std::unique_ptr<VerilatedSaifC> saif;
    bool written = false;
    while (!context->gotFinish()) {
        top->eval();
        const uint64_t now = context->time();
        if (saif) {
            saif->dump(now - from);
        } else if (!written && now >= from) {
            saif.reset(new VerilatedSaifC);
            top->trace(saif.get(), 99);
            if (!scope.empty()) saif->dumpvars(0, scope);
            saif->open(file.c_str());
            saif->dump(0);
        }
        if (!top->eventsPending()) break;
        const uint64_t next = top->nextTimeSlot();
        if (saif && next > to) {
            saif->dump(to - from);
            saif->close();
            saif.reset();
            written = true;
        }
        context->time(next);
    }
    if (saif) {
        saif->close();
        saif.reset();
        std::fprintf(stderr, "activity harness: the run ended inside the window, at %llu ticks\n",
                     static_cast<unsigned long long>(context->time()));
        return 2;
    }
    top->final();
    if (!written) {
        std::fprintf(stderr, "activity harness: the run ended before the window\n");
        return 2;
    }
    return context->gotError() ? 1 : 0;
}
