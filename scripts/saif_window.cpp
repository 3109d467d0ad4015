#include <cstdlib>
#include <memory>
#include <string>

#include "Vbench.h"
#include "verilated.h"
#include "verilated_saif_c.h"

static std::string plusarg(VerilatedContext* context, const std::string& name) {
    const std::string found = context->commandArgsPlusMatch(name.c_str());
    return found.empty() ? found : found.substr(name.size() + 1);
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vbench> top{new Vbench{context.get(), "TOP"}};

    const std::string path = plusarg(context.get(), "saif=");
    const std::string from_text = plusarg(context.get(), "saif_from_ns=");
    const std::string to_text = plusarg(context.get(), "saif_to_ns=");
    if (path.empty() || from_text.empty() || to_text.empty()) {
        VL_PRINTF("SAIF WINDOW: +saif, +saif_from_ns and +saif_to_ns are required\n");
        return 2;
    }
    double per_ns = 1.0;
    for (int digits = -9; digits > context->timeprecision(); digits--) per_ns *= 10.0;
    const uint64_t from = static_cast<uint64_t>(std::atof(from_text.c_str()) * per_ns);
    const uint64_t to = static_cast<uint64_t>(std::atof(to_text.c_str()) * per_ns);

    // Tracing starts at the first time step of the window and stops at its last.
    VerilatedSaifC* saif = nullptr;
    bool closed = false;
    while (!context->gotFinish()) {
        top->eval();
        const uint64_t now = context->time();
        if (!saif && now >= from) {
            saif = new VerilatedSaifC;
            top->trace(saif, 99);
            saif->open(path.c_str());
            VL_PRINTF("SAIF WINDOW open at %.3f ns\n", now / per_ns);
        }
        if (saif && !closed) {
            saif->dump(now);
            if (now >= to) {
                saif->close();
                closed = true;
                VL_PRINTF("SAIF WINDOW closed at %.3f ns\n", now / per_ns);
            }
        }
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    top->final();
    if (saif && !closed) {
        saif->close();
        VL_PRINTF("SAIF WINDOW closed early at %.3f ns\n", context->time() / per_ns);
    }
    return 0;
}
