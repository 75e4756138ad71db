// ----------------------------------------------------------------------------
// idle_power.cpp : testbench main writing one SAIF file per window
// ----------------------------------------------------------------------------

#include "Vmrx_power.h"
#include "verilated.h"
#include "verilated_saif_c.h"

#include <cstdio>
#include <memory>
#include <string>

// ============================================================================
// One window's activity file
// ============================================================================

// Times in the file start at zero when the window opens, because the SAIF
// duration is the last time dumped and not the length of the window.
struct Window {
    const char* name;
    std::string path;
    VerilatedSaifC trace;
    bool open = false;
    bool done = false;
    uint64_t start = 0;

    Window(const char* window_name, const std::string& file)
        : name{window_name}, path{file} {}

    void step(bool flag, uint64_t now) {
        if (flag && !open && !done) {
            trace.open(path.c_str());
            open = true;
            start = now;
            std::printf("SAIF %s open at %llu ps: %s\n", name, (unsigned long long)now, path.c_str());
        }
        if (open) {
            trace.dump(now - start);
            if (!flag) {
                trace.close();
                open = false;
                done = true;
                std::printf("SAIF %s closed at %llu ps\n", name, (unsigned long long)now);
            }
        }
    }
};

static std::string plusarg(VerilatedContext* context, const char* name) {
    const std::string match = context->commandArgsPlusMatch(name);
    const std::string prefix = std::string("+") + name + "=";
    if (match.rfind(prefix, 0) != 0) return "";
    return match.substr(prefix.size());
}

// ============================================================================
// Simulation loop
// ============================================================================

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);

    auto top = std::make_unique<Vmrx_power>(context.get(), "");

    Window idle{"idle", plusarg(context.get(), "idle_saif")};
    Window load{"workload", plusarg(context.get(), "load_saif")};
    if (idle.path.empty() || load.path.empty()) {
        std::fprintf(stderr, "usage: %s +idle_saif=FILE +load_saif=FILE [bench plusargs]\n", argv[0]);
        return 2;
    }
    top->trace(&idle.trace, 99);
    top->trace(&load.trace, 99);

    // +stop_after_idle ends the run with the idle window, for the self-test
    const bool stop_after_idle = context->commandArgsPlusMatch("stop_after_idle")[0] != '\0';

    while (!context->gotFinish()) {
        top->eval();
        idle.step(top->idle_window, context->time());
        load.step(top->load_window, context->time());
        if (stop_after_idle && idle.done) break;
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }

    if (idle.open) idle.trace.close();
    if (load.open) load.trace.close();
    top->final();
    return 0;
}
