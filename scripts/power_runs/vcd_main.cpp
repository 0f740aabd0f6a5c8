#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vbench.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

static double plusarg_ns(VerilatedContext* context, const char* name, double fallback) {
  const std::string prefix = std::string("+") + name + "=";
  const std::string match = context->commandArgsPlusMatch(prefix.c_str() + 1);
  if (match.rfind(prefix, 0) != 0) return fallback;
  return std::atof(match.c_str() + prefix.size());
}

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  auto bench = std::make_unique<Vbench>(context.get(), "lpm_tb");

  // window in ns; the bench's time precision is 1 ps
  const std::string vcd_prefix = "+vcd_file=";
  const std::string vcd_match = context->commandArgsPlusMatch("vcd_file=");
  const std::string vcd_file = vcd_match.rfind(vcd_prefix, 0) == 0 ? vcd_match.substr(vcd_prefix.size()) : "";
  const uint64_t from_ps = static_cast<uint64_t>(plusarg_ns(context.get(), "vcd_from_ns", 0.0) * 1000.0 + 0.5);
  const double to_ns = plusarg_ns(context.get(), "vcd_to_ns", -1.0);
  const uint64_t to_ps = to_ns < 0 ? UINT64_MAX : static_cast<uint64_t>(to_ns * 1000.0 + 0.5);

  // The file's times count from the window's start, so that its first
  // cycle is cycle 0 for a reader that plays it from time 0.
  VerilatedVcdC vcd;
  bool tracing = false;
  uint64_t opened_ps = 0;
  uint64_t closed_ps = 0;
  while (!context->gotFinish()) {
    bench->eval();
    const uint64_t now = context->time();
    if (!vcd_file.empty() && !tracing && closed_ps == 0 && now >= from_ps) {
      bench->trace(&vcd, 99);
      vcd.open(vcd_file.c_str());
      tracing = true;
      opened_ps = now;
    }
    if (tracing) vcd.dump(now - opened_ps);
    if (tracing && now >= to_ps) {
      vcd.close();
      tracing = false;
      closed_ps = now;
    }
    if (!bench->eventsPending()) break;
    context->time(bench->nextTimeSlot());
  }
  if (tracing) {
    vcd.close();
    closed_ps = context->time();
  }
  bench->final();
  if (!vcd_file.empty()) std::printf("VCD window %llu %llu ps\n", (unsigned long long)opened_ps,
                                     (unsigned long long)closed_ps);
  return context->gotFinish() ? 0 : 1;
}
