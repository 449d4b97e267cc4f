/* Three-valued bit-parallel logic and fault simulation */

#include <stdint.h>
#include <stdlib.h>
#include <string.h>
#include <omp.h>

typedef uint64_t word;

enum { INPUT, CONST0, CONST1, XSOURCE, BUF, NOT, AND, OR, NAND, NOR, XOR, XNOR };

typedef struct {
    int count;
    const int8_t *op;
    const int *first;      /* fanin of node n: fanin[first[n]] .. fanin[first[n + 1] - 1] */
    const int *fanin;
    const int *out_first;  /* fanout, the same way */
    const int *fanout;
    const int *level;
    int levels;
    const int *observed;   /* index of the observed point at a node, or -1 */
} circuit;

/* Evaluate one node from the rails of its inputs */
static inline void evaluate(const circuit *c, int node, const word *one, const word *zero, word *out_one, word *out_zero)
{
    int begin = c->first[node], end = c->first[node + 1];
    word a1, a0, b1, b0;
    switch (c->op[node]) {
    case CONST0: *out_one = 0; *out_zero = ~(word)0; return;
    case CONST1: *out_one = ~(word)0; *out_zero = 0; return;
    case XSOURCE: *out_one = 0; *out_zero = 0; return;
    case INPUT: *out_one = one[node]; *out_zero = zero[node]; return;
    case BUF: *out_one = one[c->fanin[begin]]; *out_zero = zero[c->fanin[begin]]; return;
    case NOT: *out_one = zero[c->fanin[begin]]; *out_zero = one[c->fanin[begin]]; return;
    case AND: case NAND:
        a1 = ~(word)0; a0 = 0;
        for (int i = begin; i < end; i++) { a1 &= one[c->fanin[i]]; a0 |= zero[c->fanin[i]]; }
        if (c->op[node] == AND) { *out_one = a1; *out_zero = a0; } else { *out_one = a0; *out_zero = a1; }
        return;
    case OR: case NOR:
        a1 = 0; a0 = ~(word)0;
        for (int i = begin; i < end; i++) { a1 |= one[c->fanin[i]]; a0 &= zero[c->fanin[i]]; }
        if (c->op[node] == OR) { *out_one = a1; *out_zero = a0; } else { *out_one = a0; *out_zero = a1; }
        return;
    case XOR: case XNOR:
        a1 = 0; a0 = ~(word)0;
        for (int i = begin; i < end; i++) {
            b1 = one[c->fanin[i]]; b0 = zero[c->fanin[i]];
            word n1 = (a1 & b0) | (a0 & b1);
            word n0 = (a0 & b0) | (a1 & b1);
            a1 = n1; a0 = n0;
        }
        if (c->op[node] == XOR) { *out_one = a1; *out_zero = a0; } else { *out_one = a0; *out_zero = a1; }
        return;
    }
}

/* Good machine: inputs are set in the rails, every other node is computed in order */
void simulate(const circuit *c, word *one, word *zero)
{
    for (int node = 0; node < c->count; node++) {
        if (c->op[node] == INPUT) continue;
        evaluate(c, node, one, zero, &one[node], &zero[node]);
    }
}

/* Single faults, each through its fanout cone against one block of 64 patterns.
   detected[f] gets the patterns that show fault f; where[f] and value[f] the observed
   point and faulty value at its lowest such pattern. */
void fault_simulate(const circuit *c, const word *one, const word *zero, int faults, const int *site,
                    const int *stuck, word *detected, int *where, int *value, int threads)
{
    omp_set_num_threads(threads);
#pragma omp parallel
    {
        word *faulty_one = malloc(sizeof(word) * c->count);
        word *faulty_zero = malloc(sizeof(word) * c->count);
        int *stamp = calloc(c->count, sizeof(int));
        int *queued = calloc(c->count, sizeof(int));
        int *bucket_first = malloc(sizeof(int) * (c->levels + 1));
        int *bucket_next = malloc(sizeof(int) * c->count);
        int mark = 0;
#pragma omp for schedule(dynamic, 64)
        for (int f = 0; f < faults; f++) {
            int origin = site[f];
            word active = stuck[f] ? zero[origin] : one[origin];
            detected[f] = 0;
            where[f] = -1;
            value[f] = -1;
            if (!active) continue;
            mark++;
            int lowest = 64;
            word found = 0;
            faulty_one[origin] = stuck[f] ? ~(word)0 : 0;
            faulty_zero[origin] = stuck[f] ? 0 : ~(word)0;
            stamp[origin] = mark;
            for (int l = 0; l <= c->levels; l++) bucket_first[l] = -1;
            int low = c->levels + 1, high = -1;
            int node = origin;
            /* Observed at the fault site itself */
            if (c->observed[node] >= 0) {
                word differ = (one[node] & faulty_zero[node]) | (zero[node] & faulty_one[node]);
                if (differ) {
                    found |= differ;
                    int bit = __builtin_ctzll(differ);
                    if (bit < lowest) { lowest = bit; where[f] = c->observed[node]; value[f] = (faulty_one[node] >> bit) & 1; }
                }
            }
            for (int i = c->out_first[node]; i < c->out_first[node + 1]; i++) {
                int target = c->fanout[i];
                if (queued[target] == mark) continue;
                queued[target] = mark;
                int l = c->level[target];
                bucket_next[target] = bucket_first[l];
                bucket_first[l] = target;
                if (l < low) low = l;
                if (l > high) high = l;
            }
            for (int l = low; l <= high; l++) {
                while (bucket_first[l] >= 0) {
                    node = bucket_first[l];
                    bucket_first[l] = bucket_next[node];
                    /* Rails of the inputs: faulty where stamped */
                    word r1, r0;
                    {
                        int begin = c->first[node], end = c->first[node + 1];
                        int count = end - begin;
                        word in_one[16], in_zero[16];
                        if (count > 16) abort();
                        for (int k = 0; k < count; k++) {
                            int source = c->fanin[begin + k];
                            if (stamp[source] == mark) { in_one[k] = faulty_one[source]; in_zero[k] = faulty_zero[source]; }
                            else { in_one[k] = one[source]; in_zero[k] = zero[source]; }
                        }
                        word a1, a0;
                        switch (c->op[node]) {
                        case BUF: r1 = in_one[0]; r0 = in_zero[0]; break;
                        case NOT: r1 = in_zero[0]; r0 = in_one[0]; break;
                        case AND: case NAND:
                            a1 = ~(word)0; a0 = 0;
                            for (int k = 0; k < count; k++) { a1 &= in_one[k]; a0 |= in_zero[k]; }
                            if (c->op[node] == AND) { r1 = a1; r0 = a0; } else { r1 = a0; r0 = a1; }
                            break;
                        case OR: case NOR:
                            a1 = 0; a0 = ~(word)0;
                            for (int k = 0; k < count; k++) { a1 |= in_one[k]; a0 &= in_zero[k]; }
                            if (c->op[node] == OR) { r1 = a1; r0 = a0; } else { r1 = a0; r0 = a1; }
                            break;
                        case XOR: case XNOR:
                            a1 = 0; a0 = ~(word)0;
                            for (int k = 0; k < count; k++) {
                                word n1 = (a1 & in_zero[k]) | (a0 & in_one[k]);
                                word n0 = (a0 & in_zero[k]) | (a1 & in_one[k]);
                                a1 = n1; a0 = n0;
                            }
                            if (c->op[node] == XOR) { r1 = a1; r0 = a0; } else { r1 = a0; r0 = a1; }
                            break;
                        default: abort();
                        }
                    }
                    if (r1 == one[node] && r0 == zero[node]) continue;
                    faulty_one[node] = r1;
                    faulty_zero[node] = r0;
                    stamp[node] = mark;
                    if (c->observed[node] >= 0) {
                        word differ = (one[node] & r0) | (zero[node] & r1);
                        if (differ) {
                            found |= differ;
                            int bit = __builtin_ctzll(differ);
                            if (bit < lowest) { lowest = bit; where[f] = c->observed[node]; value[f] = (r1 >> bit) & 1; }
                        }
                    }
                    for (int i = c->out_first[node]; i < c->out_first[node + 1]; i++) {
                        int target = c->fanout[i];
                        if (queued[target] == mark) continue;
                        queued[target] = mark;
                        int tl = c->level[target];
                        bucket_next[target] = bucket_first[tl];
                        bucket_first[tl] = target;
                        if (tl > high) high = tl;
                    }
                }
            }
            detected[f] = found;
        }
        free(faulty_one); free(faulty_zero); free(stamp); free(queued); free(bucket_first); free(bucket_next);
    }
}

/* One cycle of sequence_simulate: set the inputs, with the fill inputs unknown when asked, evaluate with
   the faults forced, and compare the strobed points with the good machine in bit 0. Returns the machines
   among listen that show a known wrong value; with record set, their cycle and strobe are kept. */
static word step(const circuit *c, int cycle, int inputs, const int *input_node, const int8_t *input_value,
                 const int8_t *fill, int unknown_fill, int used, const int *order, const int *inject_first,
                 const int *inject_next, const word *inject_mask, const int *inject_value, int strobes,
                 const int *strobe_node, const int8_t *strobe_cycle, word listen, int record, int base,
                 int *detected, int *where, word *one, word *zero)
{
    for (int i = 0; i < inputs; i++) {
        int node = input_node[i];
        int8_t v = unknown_fill && fill[i] ? -1 : input_value[(size_t)cycle * inputs + i];
        one[node] = v == 1 ? ~(word)0 : 0;
        zero[node] = v == 0 ? ~(word)0 : 0;
    }
    for (int k = 0; k < used; k++) {
        int node = order[k];
        evaluate(c, node, one, zero, &one[node], &zero[node]);
        for (int m = inject_first[node]; m >= 0; m = inject_next[m]) {
            if (inject_value[m]) { one[node] |= inject_mask[m]; zero[node] &= ~inject_mask[m]; }
            else { one[node] &= ~inject_mask[m]; zero[node] |= inject_mask[m]; }
        }
    }
    word shown = 0;
    for (int p = 0; p < strobes; p++) {
        if (!strobe_cycle[(size_t)cycle * strobes + p]) continue;
        int node = strobe_node[p];
        word good_one = (one[node] & 1) ? ~(word)0 : 0;
        word good_zero = (zero[node] & 1) ? ~(word)0 : 0;
        word differ = ((good_one & zero[node]) | (good_zero & one[node])) & listen & ~shown;
        shown |= differ;
        while (record && differ) {
            int bit = __builtin_ctzll(differ);
            differ &= differ - 1;
            detected[base + bit - 1] = cycle;
            where[base + bit - 1] = p;
        }
    }
    return shown;
}

/* Load each state node from its capture node */
static void latch(int states, const int *state_node, const int *capture_node, word *one, word *zero,
                  word *next_one, word *next_zero)
{
    for (int s = 0; s < states; s++) { next_one[s] = one[capture_node[s]]; next_zero[s] = zero[capture_node[s]]; }
    for (int s = 0; s < states; s++) { one[state_node[s]] = next_one[s]; zero[state_node[s]] = next_zero[s]; }
}

static void keep_states(int states, const int *state_node, const word *one, const word *zero, word *kept_one,
                        word *kept_zero)
{
    for (int s = 0; s < states; s++) { kept_one[s] = one[state_node[s]]; kept_zero[s] = zero[state_node[s]]; }
}

static void restore_states(int states, const int *state_node, word *one, word *zero, const word *kept_one,
                           const word *kept_zero)
{
    for (int s = 0; s < states; s++) { one[state_node[s]] = kept_one[s]; zero[state_node[s]] = kept_zero[s]; }
}

/* Faults in parallel through a sequence of cycles. Bit 0 of every word is the good machine and
   bit b of batch k is fault 63 * k + b - 1. Each cycle sets the inputs, evaluates, compares the
   strobed points with the good machine and loads each state node from its capture node.
   Only the fanin of the roots is evaluated, without passing the barrier nodes, which stay unknown;
   each fault adds its own roots. detected[f] gets the first cycle at which fault f shows a known
   wrong value, or -1.
   An unload of unload[cycle] cycles starts at each cycle where that is nonzero. Its strobes count only
   where the fault also shows with the fill inputs unknown, since the scan inputs then carry the next load,
   or the fill after the last pattern, which the pattern named for the fault does not set. Each unload is
   run as given, and only where a fault shows is it run again from the same states with the fill unknown.
   Three-valued logic is monotonic, so the second run can only confirm what the first one shows. */
void sequence_simulate(const circuit *c, int cycles, int inputs, const int *input_node, const int8_t *input_value,
                       const int8_t *fill, const int *unload,
                       int states, const int *state_node, const int *capture_node, int start_value,
                       int strobes, const int *strobe_node, const int8_t *strobe_cycle,
                       int roots, const int *root_node, const int8_t *barrier,
                       const int *extra_first, const int *extra_node,
                       int faults, const int *site, const int *stuck, int *detected, int *where, int threads)
{
    int batches = (faults + 62) / 63;
    omp_set_num_threads(threads);
#pragma omp parallel
    {
        word *one = malloc(sizeof(word) * c->count);
        word *zero = malloc(sizeof(word) * c->count);
        word *next_one = malloc(sizeof(word) * states);
        word *next_zero = malloc(sizeof(word) * states);
        word *before_one = malloc(sizeof(word) * states);
        word *before_zero = malloc(sizeof(word) * states);
        word *after_one = malloc(sizeof(word) * states);
        word *after_zero = malloc(sizeof(word) * states);
        int *inject_first = malloc(sizeof(int) * c->count);
        char *active = malloc(c->count);
        int *stack = malloc(sizeof(int) * c->count);
        int *order = malloc(sizeof(int) * c->count);
        int inject_next[64];
        word inject_mask[64];
        int inject_value[64];
#pragma omp for schedule(dynamic, 1)
        for (int batch = 0; batch < batches; batch++) {
            int base = batch * 63;
            int members = faults - base < 63 ? faults - base : 63;

            /* Nodes that matter for this batch */
            memset(active, 0, c->count);
            int top = 0;
            for (int r = 0; r < roots; r++) {
                int node = root_node[r];
                if (!active[node]) { active[node] = 1; stack[top++] = node; }
            }
            for (int m = 0; m < members; m++) {
                for (int i = extra_first[base + m]; i < extra_first[base + m + 1]; i++) {
                    int node = extra_node[i];
                    if (active[node] != 2) { active[node] = 2; stack[top++] = node; }
                }
            }
            while (top) {
                int node = stack[--top];
                if (barrier[node] && active[node] != 2) continue;
                for (int i = c->first[node]; i < c->first[node + 1]; i++) {
                    int source = c->fanin[i];
                    if (active[source]) continue;
                    active[source] = 1;
                    stack[top++] = source;
                }
            }
            int used = 0;
            for (int node = 0; node < c->count; node++) {
                one[node] = 0;
                zero[node] = 0;
                if (active[node] && c->op[node] != INPUT) order[used++] = node;
            }

            for (int n = 0; n < c->count; n++) inject_first[n] = -1;
            for (int m = 0; m < members; m++) {
                int node = site[base + m];
                inject_mask[m] = (word)1 << (m + 1);
                inject_value[m] = stuck[base + m];
                inject_next[m] = inject_first[node];
                inject_first[node] = m;
                detected[base + m] = -1;
                where[base + m] = -1;
            }
            word pending = 0;
            for (int m = 0; m < members; m++) pending |= (word)1 << (m + 1);
            for (int s = 0; s < states; s++) {
                int node = state_node[s];
                one[node] = start_value == 1 ? ~(word)0 : 0;
                zero[node] = start_value == 0 ? ~(word)0 : 0;
            }
            int cycle = 0;
            while (cycle < cycles && pending) {
                int end = cycle + (unload[cycle] > 0 ? unload[cycle] : 1);
                if (end > cycles) end = cycles;

                /* Capture cycles and loads before the first unload */
                if (unload[cycle] <= 0) {
                    pending &= ~step(c, cycle, inputs, input_node, input_value, fill, 0, used, order, inject_first,
                                     inject_next, inject_mask, inject_value, strobes, strobe_node, strobe_cycle,
                                     pending, 1, base, detected, where, one, zero);
                    latch(states, state_node, capture_node, one, zero, next_one, next_zero);
                    cycle = end;
                    continue;
                }

                /* Unload as given */
                keep_states(states, state_node, one, zero, before_one, before_zero);
                word shown = 0;
                for (int k = cycle; k < end; k++) {
                    shown |= step(c, k, inputs, input_node, input_value, fill, 0, used, order, inject_first,
                                  inject_next, inject_mask, inject_value, strobes, strobe_node, strobe_cycle,
                                  pending, 0, base, detected, where, one, zero);
                    latch(states, state_node, capture_node, one, zero, next_one, next_zero);
                }

                /* Confirm with the fill unknown */
                if (shown) {
                    keep_states(states, state_node, one, zero, after_one, after_zero);
                    restore_states(states, state_node, one, zero, before_one, before_zero);
                    for (int k = cycle; k < end && (pending & shown); k++) {
                        pending &= ~step(c, k, inputs, input_node, input_value, fill, 1, used, order, inject_first,
                                         inject_next, inject_mask, inject_value, strobes, strobe_node, strobe_cycle,
                                         pending & shown, 1, base, detected, where, one, zero);
                        latch(states, state_node, capture_node, one, zero, next_one, next_zero);
                    }
                    restore_states(states, state_node, one, zero, after_one, after_zero);
                }
                cycle = end;
            }
        }
        free(one); free(zero); free(next_one); free(next_zero); free(before_one); free(before_zero);
        free(after_one); free(after_zero); free(inject_first); free(active); free(stack); free(order);
    }
}
