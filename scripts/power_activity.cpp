// Toggle counts and high times of the netlist's nets over one window, for the power harness.
// The harness hands over all nets as one vector whenever any of them changes.
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "svdpi.h"

// Verilator compiles this as C++, and the harness imports the functions by their C names
extern "C" {

static int nets;
static int words;
static uint32_t *previous;
static double *last_change;
static double *high_time;
static uint64_t *toggles;
static double window_start = -1.0;

void activity_start(int count, const svBitVecVal *values, double now) {
  nets = count;
  words = (count + 31) / 32;
  previous = static_cast<uint32_t *>(calloc(words, sizeof(uint32_t)));
  last_change = static_cast<double *>(calloc(count, sizeof(double)));
  high_time = static_cast<double *>(calloc(count, sizeof(double)));
  toggles = static_cast<uint64_t *>(calloc(count, sizeof(uint64_t)));
  if (!previous || !last_change || !high_time || !toggles) {
    fprintf(stderr, "activity: out of memory for %d nets\n", count);
    exit(1);
  }
  memcpy(previous, values, words * sizeof(uint32_t));
  for (int net = 0; net < count; net++) last_change[net] = now;
  window_start = now;
}

void activity_sample(const svBitVecVal *values, double now) {
  if (window_start < 0.0) return;
  for (int word = 0; word < words; word++) {
    uint32_t changed = previous[word] ^ values[word];
    while (changed) {
      int bit = __builtin_ctz(changed);
      int net = word * 32 + bit;
      changed &= changed - 1;
      if (net >= nets) continue;
      if (previous[word] >> bit & 1u) high_time[net] += now - last_change[net];
      last_change[net] = now;
      toggles[net]++;
    }
    previous[word] = values[word];
  }
}

// One line a net: index, toggles, high time in ps. The first line holds the window in ps.
int activity_write(const char *path, double now) {
  FILE *file = fopen(path, "w");
  if (!file || window_start < 0.0) return 1;
  fprintf(file, "window %.0f %.0f\n", window_start * 1e3, now * 1e3);
  for (int net = 0; net < nets; net++) {
    double high = high_time[net];
    if (previous[net / 32] >> (net % 32) & 1u) high += now - last_change[net];
    fprintf(file, "%d %llu %.0f\n", net, (unsigned long long)toggles[net], high * 1e3);
  }
  return fclose(file) != 0;
}

}  // extern "C"
