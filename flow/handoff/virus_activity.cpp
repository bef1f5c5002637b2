// ============================================================================
// virus_activity.cpp    bench main that writes a SAIF of the run
// ============================================================================

#include <memory>
#include <string>

#include "verilated.h"
#include "verilated_saif_c.h"
#include "Vfcv_tb.h"

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vfcv_tb> bench{new Vfcv_tb{context.get(), "TOP"}};

    // The bench cannot sit under a wrapper module that opens the SAIF
    // (Verilator 5.046 stops in V3Localize), so the trace is opened here
    std::string file = "virus.saif";
    const char* given = context->commandArgsPlusMatch("saif=");
    if (given[0]) file = std::string(given).substr(6);
    VerilatedSaifC saif;
    bench->trace(&saif, 99);
    saif.open(file.c_str());

    // Whole run, from time 0 to the bench's $finish
    while (!context->gotFinish()) {
        bench->eval();
        saif.dump(context->time());
        if (!bench->eventsPending()) break;
        context->time(bench->nextTimeSlot());
    }
    bench->final();
    saif.close();
    return context->gotFinish() ? 0 : 1;
}
