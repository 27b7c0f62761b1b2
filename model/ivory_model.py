# =============================================================================
# ivory_model.py  Transaction-level model of the scheduler
# =============================================================================

from dataclasses import dataclass
from typing import NamedTuple, Optional, Union

# -----------------------------------------------------------------------------
# Sizes and limits
# -----------------------------------------------------------------------------

BANKS          = 8
GRANT_MAX      = 4096
DEFICIT_MAX    = 4095
BACKLOG_MAX    = (1 << 24) - 1
ENQ_BYTES_MAX  = (1 << 14) - 1
COUNTER_MASK   = (1 << 32) - 1
RATE_CLASSES   = 32
SHIFT_DEFAULT  = 5
EPOCH_DEFAULT  = 512
ID_VALUE       = 0x49534348

# -----------------------------------------------------------------------------
# Tenant word
# -----------------------------------------------------------------------------

BACKLOG_LSB, BACKLOG_WIDTH = 0, 24
CREDIT_LSB,  CREDIT_WIDTH  = 24, 17
DEFICIT_LSB, DEFICIT_WIDTH = 41, 13
WEIGHT_LSB,  WEIGHT_WIDTH  = 54, 5
CLASS_LSB,   CLASS_WIDTH   = 59, 5


def field_mask(width):
    return (1 << width) - 1


def to_signed(value, width):
    value &= field_mask(width)
    if value >> (width - 1):
        value -= 1 << width
    return value


@dataclass
class Tenant:
    backlog:    int = 0
    credit:     int = 0
    deficit:    int = 0
    weight:     int = 1
    rate_class: int = 0

    @property
    def word(self):
        return ((self.backlog & field_mask(BACKLOG_WIDTH)) << BACKLOG_LSB
                | (self.credit & field_mask(CREDIT_WIDTH)) << CREDIT_LSB
                | (self.deficit & field_mask(DEFICIT_WIDTH)) << DEFICIT_LSB
                | (self.weight & field_mask(WEIGHT_WIDTH)) << WEIGHT_LSB
                | (self.rate_class & field_mask(CLASS_WIDTH)) << CLASS_LSB)

    @classmethod
    def from_word(cls, word):
        return cls(
            backlog=(word >> BACKLOG_LSB) & field_mask(BACKLOG_WIDTH),
            credit=to_signed(word >> CREDIT_LSB, CREDIT_WIDTH),
            deficit=(word >> DEFICIT_LSB) & field_mask(DEFICIT_WIDTH),
            weight=(word >> WEIGHT_LSB) & field_mask(WEIGHT_WIDTH),
            rate_class=(word >> CLASS_LSB) & field_mask(CLASS_WIDTH),
        )

    @property
    def guaranteed_eligible(self):
        return self.backlog != 0 and self.credit > 0

    @property
    def surplus_eligible(self):
        return self.backlog != 0 and self.weight != 0


RESET_WORD = Tenant().word

# -----------------------------------------------------------------------------
# Register map
# -----------------------------------------------------------------------------

REG_ID                = 0x0000
REG_CONTROL           = 0x0004
REG_STATUS            = 0x0008
REG_EPOCH_LEN         = 0x000C
REG_SURPLUS_SHIFT     = 0x0010
REG_ERROR             = 0x0014
REG_ENQ_COUNT         = 0x0020
REG_GRANT_COUNT       = 0x0024
REG_GRANT_BYTES       = 0x0028
REG_DROP_COUNT        = 0x002C
REG_SAT_COUNT         = 0x0030
REG_OVERRUN_COUNT     = 0x0034
REG_RATE_CLASS        = 0x0100
REG_TENANT_SEL        = 0x0200
REG_TENANT_WORD_LO    = 0x0208
REG_TENANT_WORD_HI    = 0x020C
REG_TENANT_WEIGHT     = 0x0210
REG_TENANT_RATE_CLASS = 0x0214
REG_TENANT_CREDIT     = 0x0218
REG_TENANT_DEFICIT    = 0x021C

ERROR_SATURATED   = 1 << 0
ERROR_RANGE       = 1 << 1
ERROR_TENANT_LSB  = 16

COUNTER_REGISTERS = {
    REG_ENQ_COUNT:     "enq_count",
    REG_GRANT_COUNT:   "grant_count",
    REG_GRANT_BYTES:   "grant_bytes",
    REG_DROP_COUNT:    "drop_count",
    REG_SAT_COUNT:     "sat_count",
    REG_OVERRUN_COUNT: "overrun_count",
}

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------


class Pick(NamedTuple):
    tenant:     int
    guaranteed: bool


class Grant(NamedTuple):
    tenant: int
    bytes:  int


class Drop(NamedTuple):
    tenant: int


@dataclass
class Counters:
    enq_count:     int = 0
    grant_count:   int = 0
    grant_bytes:   int = 0
    drop_count:    int = 0
    sat_count:     int = 0
    overrun_count: int = 0

    def add(self, name, amount=1):
        setattr(self, name, (getattr(self, name) + amount) & COUNTER_MASK)


@dataclass
class RateClass:
    increment: int = 0
    cap:       int = 0

# -----------------------------------------------------------------------------
# Scheduler
# -----------------------------------------------------------------------------


class Scheduler:

    def __init__(self, tenants=1024):
        if not 512 <= tenants <= 1024 or tenants % BANKS:
            raise ValueError(f"tenant count {tenants} outside 512 to 1024 or not a multiple of {BANKS}")
        self.tenants = tenants
        self.state = [Tenant() for _ in range(tenants)]
        self.classes = [RateClass() for _ in range(RATE_CLASSES)]
        self.counters = Counters()
        self.sched_enable = True
        self.epoch_len = EPOCH_DEFAULT
        self.shift = SHIFT_DEFAULT
        self.error = 0
        self.error_tenant = 0
        self.tenant_sel = 0
        self.word_hi_latch = 0
        self.guaranteed_pointer = 0
        self.surplus_pointer = 0
        self.in_flight = set()

    def check_tenant(self, tenant):
        if not 0 <= tenant < self.tenants:
            raise ValueError(f"tenant {tenant} outside 0 to {self.tenants - 1}")

    def word(self, tenant):
        self.check_tenant(tenant)
        return self.state[tenant].word

    # Enqueue

    def enqueue(self, tenant, size):
        if not 0 <= size <= ENQ_BYTES_MAX:
            raise ValueError(f"enqueue of {size} bytes does not fit the 14-bit port")
        if not 0 <= tenant < 1024:
            raise ValueError(f"tenant {tenant} does not fit the 10-bit port")
        self.counters.add("enq_count")

        # An out-of-range tenant is accepted and dropped
        if tenant >= self.tenants:
            self.error |= ERROR_RANGE
            return

        entry = self.state[tenant]
        total = entry.backlog + size
        if total > BACKLOG_MAX:
            total = BACKLOG_MAX
            if not self.error & ERROR_SATURATED:
                self.error_tenant = tenant
            self.error |= ERROR_SATURATED
            self.counters.add("sat_count")
        entry.backlog = total

    # Field writes and explicit commands

    def set_weight(self, tenant, value):
        self.check_tenant(tenant)
        self.state[tenant].weight = value & field_mask(WEIGHT_WIDTH)

    def set_rate_class(self, tenant, value):
        self.check_tenant(tenant)
        self.state[tenant].rate_class = value & field_mask(CLASS_WIDTH)

    def set_credit(self, tenant, value):
        self.check_tenant(tenant)
        self.state[tenant].credit = to_signed(value, CREDIT_WIDTH)

    def set_deficit(self, tenant, value):
        self.check_tenant(tenant)
        self.state[tenant].deficit = min(value & field_mask(DEFICIT_WIDTH), DEFICIT_MAX)

    def set_class(self, index, increment, cap):
        if not 0 <= index < RATE_CLASSES:
            raise ValueError(f"rate class {index} outside 0 to {RATE_CLASSES - 1}")
        self.classes[index] = RateClass(increment & 0xFFFF, cap & 0xFFFF)

    def set_shift(self, value):
        self.shift = value & 0x7

    # Replenish

    def epoch(self):
        for entry in self.state:
            rate = self.classes[entry.rate_class]
            if entry.credit < rate.cap:
                entry.credit = min(entry.credit + rate.increment, rate.cap)

    # Pick

    def first_from(self, pointer, eligible):
        for offset in range(self.tenants):
            tenant = (pointer + offset) % self.tenants
            if tenant not in self.in_flight and eligible(self.state[tenant]):
                return tenant
        return None

    def pick(self) -> Optional[Pick]:
        if not self.sched_enable:
            return None

        tenant = self.first_from(self.guaranteed_pointer, lambda entry: entry.guaranteed_eligible)
        if tenant is not None:
            self.guaranteed_pointer = (tenant + 1) % self.tenants
            self.in_flight.add(tenant)
            return Pick(tenant, True)

        tenant = self.first_from(self.surplus_pointer, lambda entry: entry.surplus_eligible)
        if tenant is not None:
            self.surplus_pointer = (tenant + 1) % self.tenants
            self.in_flight.add(tenant)
            return Pick(tenant, False)

        return None

    # Grant

    def complete(self, pick: Pick) -> Union[Grant, Drop]:
        if pick.tenant not in self.in_flight:
            raise ValueError(f"tenant {pick.tenant} has no grant in flight")
        self.in_flight.discard(pick.tenant)
        entry = self.state[pick.tenant]

        # The word is read at grant time, so writes after the pick count
        if pick.guaranteed:
            size = min(entry.backlog, GRANT_MAX) if entry.credit > 0 else 0
            allowance = 0
        else:
            allowance = entry.deficit + (entry.weight << self.shift)
            size = min(entry.backlog, GRANT_MAX, allowance)

        # A zero size leaves the word as it was
        if size == 0:
            self.counters.add("drop_count")
            return Drop(pick.tenant)

        entry.backlog -= size
        if pick.guaranteed:
            entry.credit -= size
        else:
            entry.deficit = min(allowance - size, DEFICIT_MAX)
        self.counters.add("grant_count")
        self.counters.add("grant_bytes", size)
        return Grant(pick.tenant, size)

    def next_grant(self) -> Optional[Union[Grant, Drop]]:
        pick = self.pick()
        if pick is None:
            return None
        return self.complete(pick)

    def drain(self, limit=1 << 20):
        results = []
        for _ in range(limit):
            result = self.next_grant()
            if result is None:
                return results
            results.append(result)
        raise RuntimeError(f"no idle state after {limit} grants")

    # Register port

    def read_register(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CONTROL:
            return int(self.sched_enable)
        if address == REG_STATUS:
            return 1
        if address == REG_EPOCH_LEN:
            return self.epoch_len
        if address == REG_SURPLUS_SHIFT:
            return self.shift
        if address == REG_ERROR:
            return self.error | self.error_tenant << ERROR_TENANT_LSB
        if address in COUNTER_REGISTERS:
            return getattr(self.counters, COUNTER_REGISTERS[address])
        if REG_RATE_CLASS <= address < REG_RATE_CLASS + 4 * RATE_CLASSES and address % 4 == 0:
            rate = self.classes[(address - REG_RATE_CLASS) // 4]
            return rate.cap << 16 | rate.increment
        if address == REG_TENANT_SEL:
            return self.tenant_sel
        if address == REG_TENANT_WORD_LO:
            word = self.word(self.tenant_sel)
            self.word_hi_latch = word >> 32
            return word & 0xFFFFFFFF
        if address == REG_TENANT_WORD_HI:
            return self.word_hi_latch
        return 0

    def write_register(self, address, data):
        data &= 0xFFFFFFFF
        if address == REG_CONTROL:
            self.sched_enable = bool(data & 1)
        elif address == REG_EPOCH_LEN:
            self.epoch_len = data & 0xFFFF
        elif address == REG_SURPLUS_SHIFT:
            self.set_shift(data)
        elif address == REG_ERROR:
            if data & ERROR_SATURATED:
                self.error_tenant = 0
            self.error &= ~data & (ERROR_SATURATED | ERROR_RANGE)
        elif address in COUNTER_REGISTERS:
            setattr(self.counters, COUNTER_REGISTERS[address], 0)
        elif REG_RATE_CLASS <= address < REG_RATE_CLASS + 4 * RATE_CLASSES and address % 4 == 0:
            self.set_class((address - REG_RATE_CLASS) // 4, data & 0xFFFF, data >> 16)
        elif address == REG_TENANT_SEL:
            self.tenant_sel = data & 0x3FF
        elif address == REG_TENANT_WEIGHT:
            self.set_weight(self.tenant_sel, data)
        elif address == REG_TENANT_RATE_CLASS:
            self.set_rate_class(self.tenant_sel, data)
        elif address == REG_TENANT_CREDIT:
            self.set_credit(self.tenant_sel, data)
        elif address == REG_TENANT_DEFICIT:
            self.set_deficit(self.tenant_sel, data)

# -----------------------------------------------------------------------------
# Pick stages
# -----------------------------------------------------------------------------

GROUP_SIZE = 32
GUARANTEED = 0
SURPLUS    = 1


class StageOne(NamedTuple):
    candidates: tuple
    head_group: int
    head:       tuple


class PickStages:
    """P1 and P2 of the pick, one call per clk_core cycle."""

    def __init__(self, tenants=1024, pointers=None):
        self.tenants = tenants
        self.groups = tenants // GROUP_SIZE
        self.pointers = list(pointers) if pointers else [0, 0]
        self.pick: Optional[Pick] = None
        self.registered = tuple(StageOne(tuple(() for _ in range(self.groups)),
                                         self.pointers[m] // GROUP_SIZE, ())
                                for m in (GUARANTEED, SURPLUS))

    # The pointer moves to the winner plus 1 at the edge that registers it
    def pointer(self, bitmap):
        if self.pick is not None and self.pick.guaranteed == (bitmap == GUARANTEED):
            return (self.pick.tenant + 1) % self.tenants
        return self.pointers[bitmap]

    def usable(self, tenant, held):
        winner = self.pick.tenant if self.pick is not None else None
        return tenant != winner and tenant % BANKS not in held

    # The first two usable tenants of every group in index order, and the
    # pointer group's usable tenants at or above the pointer
    def stage_one(self, bitmaps, held):
        result = []
        for bitmap in (GUARANTEED, SURPLUS):
            pointer = self.pointer(bitmap)
            head_group = pointer // GROUP_SIZE
            candidates = [[] for _ in range(self.groups)]
            head = []
            for tenant in sorted(bitmaps[bitmap]):
                if not self.usable(tenant, held):
                    continue
                group = tenant // GROUP_SIZE
                if len(candidates[group]) < 2:
                    candidates[group].append(tenant)
                if group == head_group and tenant >= pointer:
                    head.append(tenant)
            result.append(StageOne(tuple(tuple(found) for found in candidates), head_group,
                                   tuple(head)))
        return tuple(result)

    # Head first, then the groups above the pointer group, then every group
    # from 0. A group whose two candidates are both removed offers nothing.
    def stage_two(self, held):
        chosen = []
        for bitmap in (GUARANTEED, SURPLUS):
            stage = self.registered[bitmap]
            head = [tenant for tenant in stage.head if self.usable(tenant, held)]
            offers = {}
            for group, found in enumerate(stage.candidates):
                usable = [tenant for tenant in found if self.usable(tenant, held)]
                if usable:
                    offers[group] = usable[0]
            later = [offers[group] for group in sorted(offers) if group > stage.head_group]
            if head:
                chosen.append(head[0])
            elif later:
                chosen.append(later[0])
            elif offers:
                chosen.append(offers[min(offers)])
            else:
                chosen.append(None)
        return chosen

    def step(self, bitmaps, held=frozenset(), allow=True) -> Optional[Pick]:
        stage = self.stage_one(bitmaps, held)
        guaranteed, surplus = self.stage_two(held)

        if self.pick is not None:
            bitmap = GUARANTEED if self.pick.guaranteed else SURPLUS
            self.pointers[bitmap] = self.pointer(bitmap)

        if allow and guaranteed is not None:
            self.pick = Pick(guaranteed, True)
        elif allow and surplus is not None:
            self.pick = Pick(surplus, False)
        else:
            self.pick = None
        self.registered = stage
        return self.pick

# -----------------------------------------------------------------------------
# Idle timeline
# -----------------------------------------------------------------------------

ENQUEUE_UPDATE = 4
GRANT_UPDATE   = 4
GRANT_PORT     = 5
SHADOW_EDGES   = 3


class Timed(NamedTuple):
    edge:   int
    result: Union[Grant, Drop]


class Timeline:
    """Enqueues at fixed edges into a block that is otherwise idle.

    grant_ready stays high, no register access runs and no sweep is urgent,
    so only enqueues and grants take bank slots. Edge 0 is the first
    enqueue transfer.
    """

    def __init__(self, scheduler: Scheduler, pointers=None):
        self.scheduler = scheduler
        self.stages = PickStages(scheduler.tenants, pointers)

    def eligible(self, tenant):
        entry = self.scheduler.state[tenant]
        return entry.guaranteed_eligible, entry.surplus_eligible

    def run(self, enqueues, settle=16):
        """enqueues holds (tenant, bytes, idle cycles after it)."""
        transfers = {}
        edge = 0
        for tenant, size, idle in enqueues:
            transfers[edge] = (tenant, size)
            edge += 1 + idle
        last_transfer = edge

        bitmaps = (set(), set())
        for tenant in range(self.scheduler.tenants):
            guaranteed, surplus = self.eligible(tenant)
            if guaranteed:
                bitmaps[GUARANTEED].add(tenant)
            if surplus:
                bitmaps[SURPLUS].add(tenant)

        ingress = []
        held = frozenset()
        updates = {}
        picked = {}
        results = []
        quiet = 0
        cycle = 0

        while True:
            if cycle in transfers:
                ingress.append(transfers[cycle])

            # Bank slots: a grant wins, a refused enqueue holds its bank
            pick = self.stages.pick
            refused = frozenset()
            if pick is not None:
                picked[cycle] = pick.tenant
                self.scheduler.in_flight.add(pick.tenant)
                result = self.scheduler.complete(pick)
                updates.setdefault(cycle + GRANT_UPDATE, []).append(
                    (pick.tenant, True, *self.eligible(pick.tenant)))
                results.append(Timed(cycle + GRANT_PORT, result))
            accepted = False
            if ingress:
                tenant, size = ingress[0]
                if pick is not None and pick.tenant % BANKS == tenant % BANKS:
                    refused = frozenset({tenant % BANKS})
                else:
                    self.scheduler.enqueue(tenant, size)
                    updates.setdefault(cycle + ENQUEUE_UPDATE, []).append(
                        (tenant, False, *self.eligible(tenant)))
                    accepted = True

            self.stages.step(bitmaps, held)

            # Bitmap writes at the next edge, each from its own operation's
            # word. Another operation's write-back never sets the bits of a
            # tenant in flight, and the pick clear wins over every write.
            landing = cycle + 1
            for tenant, own, guaranteed, surplus in updates.pop(landing, []):
                shadowed = any(picked.get(edge) == tenant
                               for edge in range(landing - SHADOW_EDGES, landing))
                if not own and shadowed:
                    guaranteed = surplus = False
                for bitmap, value in ((GUARANTEED, guaranteed), (SURPLUS, surplus)):
                    if value:
                        bitmaps[bitmap].add(tenant)
                    else:
                        bitmaps[bitmap].discard(tenant)
            if pick is not None:
                bitmaps[GUARANTEED].discard(pick.tenant)
                bitmaps[SURPLUS].discard(pick.tenant)

            # Ingress of two entries, ready while one is free
            if landing in transfers and len(ingress) >= 2:
                raise RuntimeError(f"enqueue at edge {landing} finds the ingress full")
            if accepted:
                ingress.pop(0)
            held = refused

            busy = (ingress or updates or self.stages.pick is not None
                    or any(bitmaps) or landing < last_transfer)
            quiet = 0 if busy else quiet + 1
            cycle += 1
            if quiet >= settle:
                return sorted(results)
            if cycle > last_transfer + 10000:
                raise RuntimeError("timeline does not settle")
