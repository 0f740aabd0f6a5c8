#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include <sys/wait.h>
#include <unistd.h>

#include "Vbench.h"
#include "verilated.h"
#include "verilated_saif_c.h"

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

  // activity window in ns; the bench's time precision is 1 ps
  const std::string saif_prefix = "+saif_file=";
  const std::string saif_match = context->commandArgsPlusMatch("saif_file=");
  const std::string saif_file = saif_match.rfind(saif_prefix, 0) == 0 ? saif_match.substr(saif_prefix.size()) : "";
  const uint64_t from_ps = static_cast<uint64_t>(plusarg_ns(context.get(), "saif_from_ns", 0.0) * 1000.0);
  const double to_ns = plusarg_ns(context.get(), "saif_to_ns", -1.0);
  const uint64_t to_ps = to_ns < 0 ? UINT64_MAX : static_cast<uint64_t>(to_ns * 1000.0);

  // With a segment length, each segment from saif_from_ns on goes to a file of its own,
  // named by its number. A SAIF file can't be opened twice in one run, so a child
  // process opens each one and simulates its segment alone, while the run waits.
  const uint64_t segment_ps = static_cast<uint64_t>(plusarg_ns(context.get(), "saif_segment_ns", 0.0) * 1000.0);
  int segment = 0;

  VerilatedSaifC saif;
  bool tracing = false;
  uint64_t opened_ps = 0;
  uint64_t closed_ps = 0;
  while (!context->gotFinish()) {
    bench->eval();
    const uint64_t now = context->time();
    if (segment_ps && !saif_file.empty() && now >= from_ps + segment * segment_ps) {
      const uint64_t end_ps = from_ps + (segment + 1) * segment_ps;
      char suffix[16];
      std::snprintf(suffix, sizeof suffix, ".%04d", segment);
      std::fflush(stdout);
      const pid_t child = fork();
      if (child == 0) {
        if (!std::freopen("/dev/null", "w", stdout)) _exit(1);
        bench->trace(&saif, 99);
        saif.open((saif_file + suffix).c_str());
        uint64_t time_ps = now;
        saif.dump(time_ps);
        while (!context->gotFinish() && time_ps < end_ps && bench->eventsPending()) {
          context->time(bench->nextTimeSlot());
          bench->eval();
          time_ps = context->time();
          saif.dump(time_ps);
        }
        saif.close();
        _exit(0);
      }
      int status = 1;
      if (child < 0 || waitpid(child, &status, 0) != child || !WIFEXITED(status) || WEXITSTATUS(status) != 0) {
        std::printf("SAIF segment %d failed\n", segment);
        return 1;
      }
      std::printf("SAIF segment %d %llu %llu ps\n", segment, (unsigned long long)now, (unsigned long long)end_ps);
      segment++;
    }
    if (!segment_ps && !saif_file.empty() && !tracing && closed_ps == 0 && now >= from_ps) {
      bench->trace(&saif, 99);
      saif.open(saif_file.c_str());
      tracing = true;
      opened_ps = now;
    }
    if (tracing) saif.dump(now);
    if (tracing && now >= to_ps) {
      saif.close();
      tracing = false;
      closed_ps = now;
    }
    if (!bench->eventsPending()) break;
    context->time(bench->nextTimeSlot());
  }
  if (tracing) {
    saif.close();
    closed_ps = context->time();
  }
  if (segment_ps) std::printf("SAIF end %llu ps\n", (unsigned long long)context->time());
  bench->final();
  if (!saif_file.empty()) std::printf("SAIF window %llu %llu ps\n", (unsigned long long)opened_ps,
                                      (unsigned long long)closed_ps);
  return context->gotFinish() ? 0 : 1;
}
