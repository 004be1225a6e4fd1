#include <cinttypes>
#include <cstdio>
#include <memory>
#include <string>

#include "verilated.h"
#include "verilated_saif_c.h"
#include "Vvolcano_ppu_tb.h"

int main(int argc, char** argv) {
  const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  const std::unique_ptr<Vvolcano_ppu_tb> bench{new Vvolcano_ppu_tb{context.get(), ""}};

  // WINDOW
  const std::string window_arg = context->commandArgsPlusMatch("power_window_ns=");
  const std::string saif_arg = context->commandArgsPlusMatch("power_saif=");
  const bool recording = !window_arg.empty();
  uint64_t start_ns = 0;
  uint64_t end_ns = 0;
  if (recording && (std::sscanf(window_arg.c_str(), "+power_window_ns=%" SCNu64 ":%" SCNu64, &start_ns, &end_ns) != 2
                    || end_ns <= start_ns || saif_arg.empty())) {
    std::fprintf(stderr, "POWER ERROR: give +power_window_ns=START:END with END above START, and +power_saif=FILE\n");
    return 2;
  }
  const std::string saif_file = saif_arg.empty() ? "" : saif_arg.substr(std::string("+power_saif=").size());

  double ticks_per_ns = 1.0;
  for (int exponent = context->timeprecision(); exponent < -9; ++exponent) ticks_per_ns *= 10.0;
  const uint64_t start_ticks = static_cast<uint64_t>(start_ns * ticks_per_ns);
  const uint64_t end_ticks = static_cast<uint64_t>(end_ns * ticks_per_ns);

  std::unique_ptr<VerilatedSaifC> saif;
  uint64_t opened = 0;
  enum { WAITING, OPEN, CLOSED } state = WAITING;

  // SIMULATION
  while (!context->gotFinish()) {
    bench->eval();
    const uint64_t now = context->time();

    // Verilator counts each bit that is high when a SAIF file opens as one toggle. A second file
    // opened and closed in the same slot holds exactly those counts, for the script to take off.
    if (recording && state == WAITING && now >= start_ticks) {
      {
        VerilatedSaifC start_values;
        bench->trace(&start_values, 99);
        start_values.open((saif_file + ".start").c_str());
        start_values.dump(static_cast<uint64_t>(0));
        start_values.close();
      }
      saif.reset(new VerilatedSaifC);
      bench->trace(saif.get(), 99);
      saif->open(saif_file.c_str());
      opened = now;
      state = OPEN;
      std::printf("POWER window opened at %" PRIu64 " ticks\n", now);
    }

    // The file's times start at the window, so its duration is the window's.
    if (state == OPEN) saif->dump(now - opened);

    if (state == OPEN && now >= end_ticks) {
      saif->close();
      saif.reset();
      state = CLOSED;
      std::printf("POWER window closed at %" PRIu64 " ticks, %" PRIu64 " ticks long, %.0f ticks per ns\n", now,
                  now - opened, ticks_per_ns);
    }

    if (!bench->eventsPending()) break;
    context->time(bench->nextTimeSlot());
  }
  bench->final();

  if (recording && state != CLOSED) {
    std::fprintf(stderr, "POWER ERROR: the run ended before the window %" PRIu64 ":%" PRIu64 " ns was %s\n",
                 start_ns, end_ns, state == WAITING ? "opened" : "closed");
    return 3;
  }
  return context->gotFinish() ? 0 : 4;
}
