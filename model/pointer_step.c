/* Switch pointers with the refused step of rtl/switch_alloc.sv, under
 * all-to-all traffic (every input requests the four other outputs).
 *
 * State: the ten pointers (a 20-bit pointer state, as in switch_pointers.py),
 * the five refused-last-cycle flags r and the refusal run c (0 to 7, cycles
 * running with a refused grant, saturating). An output refused now steps its
 * grant pointer one slot (past the refused grant, which under all-to-all
 * requests is the slot its pointer names) when its LFSR bit is set and
 * either its flag is set or c is 7. switch_pointers.py --step-tables writes
 * the successor of each pointer state for each set of stepping outputs, the
 * refused outputs and the five-grant rotation.
 *
 * Two checks, and the program exits 1 unless both pass:
 *  1. free bits: with any LFSR bits in any cycle, every state (pointers,
 *     flags and run: 2^28) can reach the rotation, which refuses nothing and
 *     so is closed. Random bits then reach it with probability one.
 *  2. the LFSR itself (8 bits, taps given, bit o for output o): every pointer
 *     state at each of the 255 phases, from flags clear and run 0 (as after
 *     idle cycles) and from flags all set and run 7, reaches the rotation
 *     within LIMIT cycles.
 *
 * usage: pointer_step FOLDER [--taps 0xB8] [--no-run]
 * --no-run drops the run term (a step only after the same output's refusal
 * in the cycle before), a rule that the first check fails.
 */
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#define STATES (1L << 20)
#define OUTPUTS 5
#define FLAGS (1 << OUTPUTS)
#define RUN_MAX 7
#define LIMIT 400

static int32_t *successor; /* [bits][state] */
static uint8_t *refused;
static uint8_t *rotation;
static int use_run = 1;

static void *read_table(const char *folder, const char *name, size_t size) {
  char path[4096];
  snprintf(path, sizeof path, "%s/%s", folder, name);
  FILE *file = fopen(path, "rb");
  if (!file) {
    fprintf(stderr, "pointer_step: cannot open %s\n", path);
    exit(2);
  }
  void *data = malloc(size);
  if (!data || fread(data, 1, size, file) != size || fgetc(file) != EOF) {
    fprintf(stderr, "pointer_step: %s is not %zu bytes\n", path, size);
    exit(2);
  }
  fclose(file);
  return data;
}

static inline int enabled(long pointers, int flags, int run) {
  return refused[pointers] & (flags | (use_run && run == RUN_MAX ? FLAGS - 1 : 0));
}

static inline int next_run(int refused_now, int run) {
  return refused_now ? (run == RUN_MAX ? RUN_MAX : run + 1) : 0;
}

static inline long joint(long pointers, int flags, int run) {
  return (pointers << 8) | ((long)flags << 3) | run;
}

int main(int argc, char **argv) {
  if (argc < 2) {
    fprintf(stderr, "usage: pointer_step FOLDER [--taps 0xB8] [--no-run]\n");
    return 2;
  }
  int taps = 0xB8;
  for (int i = 2; i < argc; i++) {
    if (!strcmp(argv[i], "--taps") && i + 1 < argc) {
      taps = (int)strtol(argv[++i], NULL, 0);
    } else if (!strcmp(argv[i], "--no-run")) {
      use_run = 0;
    } else {
      fprintf(stderr, "pointer_step: unknown argument %s\n", argv[i]);
      return 2;
    }
  }
  successor = read_table(argv[1], "step_successors.bin", sizeof(int32_t) * FLAGS * STATES);
  refused = read_table(argv[1], "step_refused.bin", STATES);
  rotation = read_table(argv[1], "step_rotation.bin", STATES);
  long in_rotation = 0;
  for (long p = 0; p < STATES; p++) {
    in_rotation += rotation[p];
    if (rotation[p] && refused[p]) {
      fprintf(stderr, "pointer_step: a rotation state refuses a grant\n");
      return 2;
    }
  }
  if (in_rotation == 0) {
    fprintf(stderr, "pointer_step: the rotation table is empty\n");
    return 2;
  }

  /* 1. Free bits: least fixed point of "can reach the rotation". */
  long total = STATES * FLAGS * (RUN_MAX + 1);
  uint8_t *reach = calloc(total, 1);
  long reached = 0;
  for (long j = 0; j < total; j++) {
    reach[j] = rotation[j >> 8];
    reached += reach[j];
  }
  int rounds = 0;
  for (long added = 1; added; rounds++) {
    added = 0;
    for (long p = 0; p < STATES; p++) {
      int now = refused[p];
      for (int flags = 0; flags < FLAGS; flags++) {
        for (int run = 0; run <= RUN_MAX; run++) {
          long j = joint(p, flags, run);
          if (reach[j]) continue;
          int can = enabled(p, flags, run);
          int run_next = next_run(now, run);
          for (int bits = can;; bits = (bits - 1) & can) {
            if (reach[joint(successor[(long)bits * STATES + p], now, run_next)]) {
              reach[j] = 1;
              added++;
              break;
            }
            if (bits == 0) break;
          }
        }
      }
    }
    reached += added;
  }
  printf("pointer_step: %s\n", use_run ? "a refused grant steps on its LFSR bit after a refusal of the same "
                                         "output in the cycle before or after seven cycles with refusals"
                                       : "a refused grant steps on its LFSR bit after a refusal of the same "
                                         "output in the cycle before (no run term)");
  printf("  pointer states in the five-grant rotation: %ld\n", in_rotation);
  printf("  free bits: %ld of %ld states (pointers, flags, run) can reach the rotation (%d rounds)\n", reached,
         total, rounds);

  /* 2. The LFSR, exhaustively over pointer states and phases. */
  long unsettled = 0;
  int slowest = 0;
  for (int start = 0; start < 2; start++) {
    for (int phase = 1; phase < 256; phase++) {
      for (long p0 = 0; p0 < STATES; p0++) {
        long p = p0;
        int flags = start ? FLAGS - 1 : 0, run = start ? RUN_MAX : 0, lfsr = phase, cycle;
        for (cycle = 0; cycle <= LIMIT && !rotation[p]; cycle++) {
          int now = refused[p];
          int bits = lfsr & enabled(p, flags, run);
          p = successor[(long)bits * STATES + p];
          run = next_run(now, run);
          flags = now;
          lfsr = (lfsr >> 1) ^ ((lfsr & 1) ? taps : 0);
        }
        if (cycle > LIMIT) {
          unsettled++;
        } else if (cycle > slowest) {
          slowest = cycle;
        }
      }
    }
  }
  printf("  LFSR taps 0x%02x, all 255 phases, both starts: %ld of %ld runs not in the rotation after %d cycles; "
         "the slowest reached it in %d\n",
         taps, unsettled, 2 * 255 * STATES, LIMIT, slowest);
  int pass = reached == total && unsettled == 0;
  printf("%s present rule: %s\n", pass ? "PASS" : "FAIL",
         pass ? "every state reaches five grants per cycle" : "some state does not reach five grants per cycle");
  return pass ? 0 : 1;
}
