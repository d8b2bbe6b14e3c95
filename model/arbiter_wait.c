/* ============================================================================
 *  arbiter_wait.c
 *  Longest port waits of the cache arbiter, exhaustive
 * ============================================================================ */

#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

enum { WP = 0, RP0 = 1, RP1 = 2, PORTS = 3 };

/* Bank masks: window, rows 0 to 3, columns 0 and 1, columns 2 and 3 */
#define KINDS      7
#define ADDRESSES  2
#define CHOICES    (1 + KINDS * ADDRESSES)
#define AGE_LIMIT  15
#define TABLE_BITS 24

static int kind_banks(int kind)
{
    if (kind == 0) {
        return 0xFF;
    }
    if (kind <= 4) {
        return 3 << (2 * (kind - 1));
    }
    return (kind == 5) ? 0x55 : 0xAA;
}

static int kind_column(int kind)
{
    return kind >= 5;
}

/* ----------------------------------------------------------------------------
 * State between two edges
 * ------------------------------------------------------------------------- */

typedef struct {
    int active;
    int kind;
    int address;
    int age;
    int changes;
} port_t;

typedef struct {
    port_t port[PORTS];
    int    write1_valid;
    int    write1_kind;
    int    write1_address;
    int    write2_valid;
    int    write2_kind;
} state_t;

static uint64_t encode(const state_t *s)
{
    uint64_t x = 0;
    for (int p = 0; p < PORTS; p++) {
        const port_t *q = &s->port[p];
        x = x * CHOICES + (q->active ? 1 + q->kind * ADDRESSES + q->address : 0);
        x = x * (AGE_LIMIT + 1) + q->age;
        x = x * 4 + q->changes;
    }
    x = x * CHOICES + (s->write1_valid ? 1 + s->write1_kind * ADDRESSES + s->write1_address : 0);
    x = x * (KINDS + 1) + (s->write2_valid ? 1 + s->write2_kind : 0);
    return x;
}

static void decode(uint64_t x, state_t *s)
{
    int code;

    code = x % (KINDS + 1);
    x /= KINDS + 1;
    s->write2_valid = code > 0;
    s->write2_kind  = code ? code - 1 : 0;

    code = x % CHOICES;
    x /= CHOICES;
    s->write1_valid   = code > 0;
    s->write1_kind    = code ? (code - 1) / ADDRESSES : 0;
    s->write1_address = code ? (code - 1) % ADDRESSES : 0;

    for (int p = PORTS - 1; p >= 0; p--) {
        port_t *q = &s->port[p];
        q->changes = x % 4;
        x /= 4;
        q->age = x % (AGE_LIMIT + 1);
        x /= AGE_LIMIT + 1;
        code = x % CHOICES;
        x /= CHOICES;
        q->active  = code > 0;
        q->kind    = code ? (code - 1) / ADDRESSES : 0;
        q->address = code ? (code - 1) % ADDRESSES : 0;
    }
}

/* ----------------------------------------------------------------------------
 * Visited set and queue
 * ------------------------------------------------------------------------- */

static uint64_t *table;
static uint64_t *queue;
static uint64_t  queue_head;
static uint64_t  queue_tail;
static const uint64_t table_size = 1ull << TABLE_BITS;

static void visit(uint64_t code)
{
    uint64_t key  = code + 1;
    uint64_t slot = (key * 0x9E3779B97F4A7C15ull) >> (64 - TABLE_BITS);
    while (table[slot] != 0) {
        if (table[slot] == key) {
            return;
        }
        slot = (slot + 1) & (table_size - 1);
    }
    if (queue_tail == table_size / 2) {
        fprintf(stderr, "FAIL: state table full\n");
        exit(1);
    }
    table[slot] = key;
    queue[queue_tail++] = code;
}

/* ----------------------------------------------------------------------------
 * One cycle of the arbiter, as in mxu_arbiter
 * ------------------------------------------------------------------------- */

static int longest[PORTS];

static void step(const state_t *s, const int choice[PORTS], int change_limit)
{
    int active[PORTS];
    int banks[PORTS];
    int address[PORTS];
    int held[PORTS];
    int free[PORTS];
    int granted[PORTS];
    int above[PORTS][PORTS];
    int write1_banks = s->write1_valid ? kind_banks(s->write1_kind) : 0;
    int write2_banks = s->write2_valid ? kind_banks(s->write2_kind) : 0;
    int write1_column = s->write1_valid && kind_column(s->write1_kind);
    state_t next;

    memset(&next, 0, sizeof next);

    /* requests */
    for (int p = 0; p < PORTS; p++) {
        const port_t *q = &s->port[p];
        if (choice[p] == 0) {
            if (q->active) {
                return;
            }
            active[p] = 0;
            banks[p] = 0;
            address[p] = 0;
            continue;
        }
        int kind = (choice[p] - 1) / ADDRESSES;
        int addr = (choice[p] - 1) % ADDRESSES;
        int changed = q->active && (kind != q->kind || addr != q->address);
        if (changed && q->changes >= change_limit - (p == RP1 ? 2 : 0)) {
            return;
        }
        active[p] = 1;
        banks[p] = kind_banks(kind);
        address[p] = addr;
        next.port[p].kind = kind;
        next.port[p].address = addr;
        next.port[p].changes = q->active ? q->changes + changed : 0;
    }

    /* ages: ties go to WP, then RP0 */
    memset(above, 0, sizeof above);
    above[WP][RP0]  = s->port[WP].age >= s->port[RP0].age;
    above[RP0][WP]  = !above[WP][RP0];
    above[WP][RP1]  = s->port[WP].age >= s->port[RP1].age;
    above[RP1][WP]  = !above[WP][RP1];
    above[RP0][RP1] = s->port[RP0].age >= s->port[RP1].age;
    above[RP1][RP0] = !above[RP0][RP1];

    /* holds from the write pipeline */
    for (int p = RP0; p <= RP1; p++) {
        held[p] = (banks[p] & write2_banks)
               || (write1_column && (banks[p] & write1_banks))
               || ((banks[p] & write1_banks) && address[p] == s->write1_address);
    }
    held[WP] = (banks[WP] & write1_banks) != 0;
    for (int p = RP0; p <= RP1; p++) {
        if (above[p][WP] && (banks[p] & banks[WP]) && active[p]) {
            held[WP] = 1;
        }
    }
    for (int p = 0; p < PORTS; p++) {
        free[p] = active[p] && !held[p];
    }

    /* grants */
    for (int x = 0; x < PORTS; x++) {
        granted[x] = free[x];
        for (int y = 0; y < PORTS; y++) {
            int z = 3 - x - y;
            if (y != x && above[y][x] && (banks[x] & banks[y]) && free[y]
                && !(above[z][y] && (banks[y] & banks[z]) && free[z])) {
                granted[x] = 0;
            }
        }
    }
    for (int x = 0; x < PORTS; x++) {
        for (int y = x + 1; y < PORTS; y++) {
            if (granted[x] && granted[y] && (banks[x] & banks[y])) {
                fprintf(stderr, "FAIL: two grants on one bank\n");
                exit(1);
            }
        }
    }

    /* next state */
    for (int p = 0; p < PORTS; p++) {
        if (active[p] && !granted[p]) {
            next.port[p].active = 1;
            next.port[p].age = s->port[p].age >= AGE_LIMIT ? AGE_LIMIT : s->port[p].age + 1;
            if (next.port[p].age > longest[p]) {
                longest[p] = next.port[p].age;
            }
        } else {
            next.port[p].active = 0;
            next.port[p].kind = 0;
            next.port[p].address = 0;
            next.port[p].changes = 0;
            next.port[p].age = 0;
        }
    }
    if (granted[WP]) {
        next.write1_valid = 1;
        next.write1_kind = (choice[WP] - 1) / ADDRESSES;
        next.write1_address = address[WP];
    }
    if (s->write1_valid) {
        next.write2_valid = 1;
        next.write2_kind = s->write1_kind;
    }
    visit(encode(&next));
}

/* ----------------------------------------------------------------------------
 * Search
 * ------------------------------------------------------------------------- */

/* change_limit: how often a waiting port's choice may change; a four-
 * requester port changes it at most three times, RP1 at most once */
static void search(int change_limit)
{
    state_t start;

    memset(table, 0, table_size * sizeof *table);
    memset(longest, 0, sizeof longest);
    queue_head = 0;
    queue_tail = 0;
    memset(&start, 0, sizeof start);
    visit(encode(&start));

    while (queue_head < queue_tail) {
        state_t s;
        int     choice[PORTS];
        int     options[PORTS][CHOICES];
        int     count[PORTS];
        decode(queue[queue_head++], &s);

        /* a waiting port keeps its choice once it may no longer change it */
        for (int p = 0; p < PORTS; p++) {
            const port_t *q = &s.port[p];
            int limit = change_limit - (p == RP1 ? 2 : 0);
            count[p] = 0;
            if (q->active && q->changes >= limit) {
                options[p][count[p]++] = 1 + q->kind * ADDRESSES + q->address;
                continue;
            }
            for (int c = q->active ? 1 : 0; c < CHOICES; c++) {
                options[p][count[p]++] = c;
            }
        }
        for (int a = 0; a < count[0]; a++) {
            for (int b = 0; b < count[1]; b++) {
                for (int c = 0; c < count[2]; c++) {
                    choice[0] = options[0][a];
                    choice[1] = options[1][b];
                    choice[2] = options[2][c];
                    step(&s, choice, change_limit);
                }
            }
        }
    }
    printf("%-24s %9llu states, longest wait WP %d RP0 %d RP1 %d\n",
           change_limit ? "choice changes allowed" : "choice unchanged",
           (unsigned long long)queue_tail, longest[WP], longest[RP0], longest[RP1]);
}

static int starved(void)
{
    for (int p = 0; p < PORTS; p++) {
        if (longest[p] >= AGE_LIMIT) {
            printf("FAIL: a port can wait %d cycles or more\n", AGE_LIMIT);
            return 1;
        }
    }
    return 0;
}

int main(void)
{
    table = calloc(table_size, sizeof *table);
    queue = malloc(table_size / 2 * sizeof *queue);
    if (table == NULL || queue == NULL) {
        fprintf(stderr, "FAIL: no memory\n");
        return 1;
    }

    search(0);
    if (starved()) {
        return 1;
    }
    search(3);
    return starved();
}
