# =============================================================================
# test_ivory_model.py  Hand-computed cases for the reference model
# =============================================================================

import unittest

from ivory_model import (
    BACKLOG_MAX, COUNTER_MASK, Drop, Grant, Pick, PickStages, RESET_WORD, Scheduler, Tenant,
    Timed, Timeline,
    REG_CONTROL, REG_DROP_COUNT, REG_ENQ_COUNT, REG_EPOCH_LEN, REG_ERROR,
    REG_GRANT_BYTES, REG_GRANT_COUNT, REG_ID, REG_RATE_CLASS, REG_SAT_COUNT,
    REG_SURPLUS_SHIFT, REG_TENANT_CREDIT, REG_TENANT_DEFICIT, REG_TENANT_RATE_CLASS,
    REG_TENANT_SEL, REG_TENANT_WEIGHT, REG_TENANT_WORD_HI, REG_TENANT_WORD_LO,
)


def surplus_only(scheduler, tenant, weight):
    scheduler.set_weight(tenant, weight)
    scheduler.set_rate_class(tenant, 0)
    scheduler.set_credit(tenant, 0)


def guaranteed_only(scheduler, tenant, credit, rate_class=0):
    scheduler.set_weight(tenant, 0)
    scheduler.set_rate_class(tenant, rate_class)
    scheduler.set_credit(tenant, credit)


# -----------------------------------------------------------------------------
# Tenant word
# -----------------------------------------------------------------------------

class TestWord(unittest.TestCase):

    def test_reset_word(self):
        self.assertEqual(RESET_WORD, 0x0040_0000_0000_0000)

    def test_field_positions(self):
        self.assertEqual(Tenant(backlog=0xFFFFFF, weight=0).word, 0x0000_0000_00FF_FFFF)
        self.assertEqual(Tenant(credit=-1, weight=0).word, 0x0000_01FF_FF00_0000)
        self.assertEqual(Tenant(deficit=4095, weight=0).word, 0x001F_FE00_0000_0000)
        self.assertEqual(Tenant(weight=31).word, 0x07C0_0000_0000_0000)
        self.assertEqual(Tenant(rate_class=31, weight=0).word, 0xF800_0000_0000_0000)

    def test_round_trip(self):
        entry = Tenant(backlog=123456, credit=-4095, deficit=1904, weight=17, rate_class=9)
        self.assertEqual(Tenant.from_word(entry.word), entry)

    def test_credit_limits(self):
        self.assertEqual(Tenant.from_word(Tenant(credit=65535).word).credit, 65535)
        self.assertEqual(Tenant.from_word(Tenant(credit=-65536).word).credit, -65536)


# -----------------------------------------------------------------------------
# Eligibility
# -----------------------------------------------------------------------------

class TestEligibility(unittest.TestCase):

    def test_guaranteed(self):
        self.assertTrue(Tenant(backlog=1, credit=1).guaranteed_eligible)
        self.assertFalse(Tenant(backlog=0, credit=1).guaranteed_eligible)
        self.assertFalse(Tenant(backlog=1, credit=0).guaranteed_eligible)
        self.assertFalse(Tenant(backlog=1, credit=-5).guaranteed_eligible)

    def test_surplus(self):
        self.assertTrue(Tenant(backlog=1, weight=1).surplus_eligible)
        self.assertFalse(Tenant(backlog=0, weight=31).surplus_eligible)
        self.assertFalse(Tenant(backlog=1, weight=0, deficit=4095).surplus_eligible)

    def test_idle_scheduler_gives_nothing(self):
        self.assertIsNone(Scheduler().next_grant())


# -----------------------------------------------------------------------------
# Guaranteed grants
# -----------------------------------------------------------------------------

class TestGuaranteed(unittest.TestCase):

    def test_clip_at_4096(self):
        scheduler = Scheduler()
        guaranteed_only(scheduler, 12, 40000)
        scheduler.enqueue(12, 10000)
        self.assertEqual(scheduler.drain(), [(12, 4096), (12, 4096), (12, 1808)])
        self.assertEqual(scheduler.state[12].credit, 30000)
        self.assertEqual(scheduler.state[12].backlog, 0)

    def test_overdraft_from_one_grant(self):
        scheduler = Scheduler()
        guaranteed_only(scheduler, 3, 1)
        scheduler.enqueue(3, 6000)
        self.assertEqual(scheduler.drain(), [(3, 4096)])
        self.assertEqual(scheduler.state[3].credit, -4095)
        self.assertEqual(scheduler.state[3].backlog, 1904)

    def test_small_backlog_takes_all(self):
        scheduler = Scheduler()
        guaranteed_only(scheduler, 7, 100)
        scheduler.enqueue(7, 64)
        self.assertEqual(scheduler.drain(), [(7, 64)])
        self.assertEqual(scheduler.state[7].credit, 36)

    def test_deficit_untouched(self):
        scheduler = Scheduler()
        guaranteed_only(scheduler, 8, 5000)
        scheduler.set_deficit(8, 700)
        scheduler.enqueue(8, 3000)
        self.assertEqual(scheduler.drain(), [(8, 3000)])
        self.assertEqual(scheduler.state[8].deficit, 700)

    def test_guaranteed_before_surplus(self):
        scheduler = Scheduler()
        scheduler.set_shift(5)
        scheduler.set_weight(40, 3)
        scheduler.set_credit(40, 5000)
        scheduler.enqueue(40, 10000)
        grants = scheduler.drain()
        self.assertEqual(grants[:2], [(40, 4096), (40, 4096)])
        self.assertEqual(grants[2:], [(40, 96)] * 18 + [(40, 80)])
        self.assertEqual(scheduler.state[40].credit, -3192)
        self.assertEqual(scheduler.state[40].deficit, 16)


# -----------------------------------------------------------------------------
# Surplus grants
# -----------------------------------------------------------------------------

class TestSurplus(unittest.TestCase):

    def test_weight_31_shift_7(self):
        scheduler = Scheduler()
        scheduler.set_shift(7)
        surplus_only(scheduler, 21, 31)
        scheduler.enqueue(21, 10000)
        self.assertEqual(scheduler.drain(), [(21, 3968), (21, 3968), (21, 2064)])
        self.assertEqual(scheduler.state[21].deficit, 1904)

    def test_deficit_carry_and_clip(self):
        scheduler = Scheduler()
        scheduler.set_shift(7)
        surplus_only(scheduler, 22, 31)
        scheduler.enqueue(22, 2000)
        self.assertEqual(scheduler.drain(), [(22, 2000)])
        self.assertEqual(scheduler.state[22].deficit, 1968)

        scheduler.enqueue(22, 10000)
        self.assertEqual(scheduler.drain(), [(22, 4096), (22, 4096), (22, 1808)])
        self.assertEqual(scheduler.state[22].deficit, 3872)

    def test_deficit_limit(self):
        scheduler = Scheduler()
        scheduler.set_shift(7)
        surplus_only(scheduler, 23, 31)
        scheduler.set_deficit(23, 3872)
        scheduler.enqueue(23, 100)
        self.assertEqual(scheduler.drain(), [(23, 100)])
        self.assertEqual(scheduler.state[23].deficit, 4095)

    def test_largest_allowance(self):
        scheduler = Scheduler()
        scheduler.set_shift(7)
        surplus_only(scheduler, 24, 31)
        scheduler.set_deficit(24, 4095)
        scheduler.enqueue(24, 16383)
        self.assertEqual(scheduler.drain(), [(24, 4096)] * 3 + [(24, 4095)])
        self.assertEqual(scheduler.state[24].deficit, 3584)

    def test_weights_3_and_1_split_3_to_1(self):
        scheduler = Scheduler()
        scheduler.set_shift(5)
        surplus_only(scheduler, 100, 3)
        surplus_only(scheduler, 101, 1)
        scheduler.enqueue(100, 16000)
        scheduler.enqueue(101, 16000)

        # One pass of the pointer visits each tenant once
        first_pass = [scheduler.next_grant(), scheduler.next_grant()]
        self.assertEqual(first_pass, [(100, 96), (101, 32)])

        received = {100: 96, 101: 32}
        for _ in range(2 * 40):
            grant = scheduler.next_grant()
            received[grant.tenant] += grant.bytes
        self.assertEqual(received, {100: 41 * 96, 101: 41 * 32})
        self.assertEqual(received[100], 3 * received[101])

    def test_weights_3_and_1_drain(self):
        scheduler = Scheduler()
        scheduler.set_shift(5)
        surplus_only(scheduler, 200, 3)
        surplus_only(scheduler, 201, 1)
        scheduler.enqueue(200, 500)
        scheduler.enqueue(201, 200)
        grants = scheduler.drain()
        self.assertEqual([grant for grant in grants if grant.tenant == 200], [(200, 96)] * 5 + [(200, 20)])
        self.assertEqual([grant for grant in grants if grant.tenant == 201], [(201, 32)] * 6 + [(201, 8)])
        self.assertEqual(scheduler.state[200].deficit, 76)
        self.assertEqual(scheduler.state[201].deficit, 24)

    def test_shift_0_gives_single_bytes(self):
        scheduler = Scheduler()
        scheduler.set_shift(0)
        surplus_only(scheduler, 9, 1)
        scheduler.enqueue(9, 3)
        self.assertEqual(scheduler.drain(), [(9, 1)] * 3)

    def test_weight_0_gives_no_surplus(self):
        scheduler = Scheduler()
        surplus_only(scheduler, 50, 0)
        scheduler.enqueue(50, 5000)
        self.assertIsNone(scheduler.next_grant())
        self.assertEqual(scheduler.state[50].backlog, 5000)

    def test_credit_untouched(self):
        scheduler = Scheduler()
        scheduler.set_weight(51, 2)
        scheduler.set_credit(51, -300)
        scheduler.enqueue(51, 1000)
        scheduler.drain()
        self.assertEqual(scheduler.state[51].credit, -300)


# -----------------------------------------------------------------------------
# Dropped grants
# -----------------------------------------------------------------------------

class TestDrop(unittest.TestCase):

    def test_weight_0_write_before_surplus_grant(self):
        scheduler = Scheduler()
        surplus_only(scheduler, 30, 4)
        scheduler.enqueue(30, 1000)
        pick = scheduler.pick()
        self.assertEqual(pick, Pick(30, False))
        scheduler.set_weight(30, 0)
        word = scheduler.word(30)
        self.assertEqual(scheduler.complete(pick), Drop(30))
        self.assertEqual(scheduler.word(30), word)
        self.assertEqual(scheduler.counters.drop_count, 1)
        self.assertEqual(scheduler.counters.grant_count, 0)
        self.assertEqual(scheduler.counters.grant_bytes, 0)
        self.assertEqual(scheduler.in_flight, set())

    def test_weight_0_write_with_deficit_left(self):
        scheduler = Scheduler()
        surplus_only(scheduler, 31, 4)
        scheduler.set_deficit(31, 40)
        scheduler.enqueue(31, 1000)
        pick = scheduler.pick()
        scheduler.set_weight(31, 0)
        self.assertEqual(scheduler.complete(pick), Grant(31, 40))
        self.assertEqual(scheduler.state[31].deficit, 0)

    def test_credit_cleared_before_guaranteed_grant(self):
        scheduler = Scheduler()
        guaranteed_only(scheduler, 32, 500)
        scheduler.enqueue(32, 1000)
        pick = scheduler.pick()
        self.assertEqual(pick, Pick(32, True))
        scheduler.set_credit(32, 0)
        self.assertEqual(scheduler.complete(pick), Drop(32))
        self.assertEqual(scheduler.state[32].backlog, 1000)
        self.assertEqual(scheduler.counters.drop_count, 1)


# -----------------------------------------------------------------------------
# Pick order
# -----------------------------------------------------------------------------

class TestPickOrder(unittest.TestCase):

    def test_one_grant_in_flight_per_tenant(self):
        scheduler = Scheduler()
        scheduler.enqueue(5, 100)
        self.assertEqual(scheduler.pick(), Pick(5, False))
        self.assertIsNone(scheduler.pick())

    def test_in_flight_tenant_is_skipped(self):
        scheduler = Scheduler()
        scheduler.enqueue(5, 100)
        scheduler.enqueue(6, 100)
        first = scheduler.pick()
        second = scheduler.pick()
        self.assertEqual([first.tenant, second.tenant], [5, 6])
        self.assertIsNone(scheduler.pick())

    def test_round_robin_from_pointer(self):
        scheduler = Scheduler()
        scheduler.set_shift(0)
        for tenant in (900, 3, 500):
            scheduler.enqueue(tenant, 2)
        order = [scheduler.next_grant().tenant for _ in range(6)]
        self.assertEqual(order, [3, 500, 900, 3, 500, 900])

    def test_pointers_are_independent(self):
        scheduler = Scheduler()
        scheduler.set_shift(0)
        scheduler.enqueue(10, 5)
        scheduler.enqueue(20, 5)
        guaranteed_only(scheduler, 700, 1)
        scheduler.enqueue(700, 50)
        self.assertEqual(scheduler.next_grant(), (700, 50))
        self.assertEqual(scheduler.guaranteed_pointer, 701)
        self.assertEqual(scheduler.surplus_pointer, 0)
        self.assertEqual(scheduler.next_grant(), (10, 1))
        self.assertEqual(scheduler.surplus_pointer, 11)

    def test_guaranteed_wins_over_earlier_surplus(self):
        scheduler = Scheduler()
        scheduler.enqueue(1, 100)
        guaranteed_only(scheduler, 1000, 100)
        scheduler.enqueue(1000, 100)
        self.assertEqual(scheduler.pick(), Pick(1000, True))

    def test_disabled_scheduler_picks_nothing(self):
        scheduler = Scheduler()
        scheduler.enqueue(1, 100)
        scheduler.write_register(REG_CONTROL, 0)
        self.assertIsNone(scheduler.next_grant())
        scheduler.write_register(REG_CONTROL, 1)
        self.assertEqual(scheduler.next_grant(), (1, 32))


# -----------------------------------------------------------------------------
# Pick stages
# -----------------------------------------------------------------------------

def surplus_bits(*tenants):
    return (set(), set(tenants))


class TestPickStages(unittest.TestCase):

    def test_two_cycles_to_the_first_pick(self):
        stages = PickStages(512)
        self.assertIsNone(stages.step(surplus_bits(40)))
        self.assertEqual(stages.step(surplus_bits(40)), Pick(40, False))

    def test_guaranteed_wins(self):
        stages = PickStages(512)
        bitmaps = ({300}, {10, 300})
        stages.step(bitmaps)
        self.assertEqual(stages.step(bitmaps), Pick(300, True))

    def test_round_robin_from_pointer(self):
        stages = PickStages(512, pointers=(0, 71))
        bitmaps = surplus_bits(3, 69, 71, 200)
        stages.step(bitmaps)
        self.assertEqual(stages.step(bitmaps), Pick(71, False))

    def test_pointer_moves_to_winner_plus_1(self):
        stages = PickStages(512)
        bitmaps = surplus_bits(40, 41)
        stages.step(bitmaps)
        stages.step(bitmaps)
        self.assertEqual(stages.pointers, [0, 0])
        stages.step(surplus_bits(41))
        self.assertEqual(stages.pointers, [0, 41])

    def test_winner_replaced_by_second(self):
        stages = PickStages(512)
        stages.step(surplus_bits(0, 1))
        self.assertEqual(stages.step(surplus_bits(0, 1)), Pick(0, False))
        self.assertEqual(stages.step(surplus_bits(1)), Pick(1, False))

    def test_held_first_replaced_by_second(self):
        stages = PickStages(512)
        stages.step(surplus_bits(0, 1))
        self.assertEqual(stages.step(surplus_bits(0, 1), held={0}), Pick(1, False))

    def test_third_tenant_waits_when_both_candidates_are_removed(self):
        stages = PickStages(512, pointers=(0, 100))
        bitmaps = surplus_bits(0, 1, 2)
        stages.step(bitmaps)
        self.assertEqual(stages.step(bitmaps), Pick(0, False))
        self.assertIsNone(stages.step(surplus_bits(1, 2), held={1}))
        self.assertEqual(stages.step(surplus_bits(1, 2)), Pick(2, False))

    def test_hold_hides_its_bank_one_cycle_longer(self):
        stages = PickStages(512)
        self.assertIsNone(stages.step(surplus_bits(5), held={5}))
        self.assertIsNone(stages.step(surplus_bits(5)))
        self.assertEqual(stages.step(surplus_bits(5)), Pick(5, False))

    def test_pointer_group_above_the_pointer_first(self):
        stages = PickStages(512, pointers=(0, 36))
        bitmaps = surplus_bits(33, 34, 39, 90)
        stages.step(bitmaps)
        self.assertEqual(stages.step(bitmaps, held={7}), Pick(90, False))

    # Winner 223 moves the pointer to 224, so P1 keeps all of group 7 at or
    # above it, and P2 finds 251 past the winner 227 and held bank 7
    def test_pointer_after_the_last_tenant_of_a_group(self):
        for later in ((261,), ()):
            stages = PickStages(512)
            bitmaps = surplus_bits(223, 227, 231, 251, *later)
            stages.step(bitmaps)
            self.assertEqual(stages.step(bitmaps), Pick(223, False))
            self.assertEqual(stages.step(bitmaps), Pick(227, False))
            self.assertEqual(stages.step(surplus_bits(227, 231, 251, *later), held={7}),
                             Pick(251, False))

    # Winner TENANTS - 1 wraps the pointer to 0, which searches all of group 0
    def test_pointer_wraps_after_the_last_tenant(self):
        for tenants in (512, 1024):
            for later in ((37,), ()):
                stages = PickStages(tenants, pointers=(0, 300))
                bitmaps = surplus_bits(3, 7, 27, tenants - 1, *later)
                stages.step(bitmaps)
                self.assertEqual(stages.step(bitmaps), Pick(tenants - 1, False))
                self.assertEqual(stages.step(bitmaps), Pick(3, False))
                self.assertEqual(stages.pointers, [0, 0])
                self.assertEqual(stages.step(surplus_bits(3, 7, 27, *later), held={7}),
                                 Pick(27, False))

    # Both pointers reset to 0, so tenant 0 comes first and the whole of
    # group 0 stands in P1 for the second pick
    def test_first_picks_after_reset(self):
        stages = PickStages(512)
        self.assertEqual(stages.pointers, [0, 0])
        bitmaps = surplus_bits(0, 1, 2, 37)
        stages.step(bitmaps)
        self.assertEqual(stages.step(bitmaps), Pick(0, False))
        self.assertEqual(stages.step(bitmaps, held={1}), Pick(2, False))

    def test_nothing_picked_while_not_allowed(self):
        stages = PickStages(512)
        stages.step(surplus_bits(9))
        self.assertIsNone(stages.step(surplus_bits(9), allow=False))
        self.assertEqual(stages.step(surplus_bits(9)), Pick(9, False))


# -----------------------------------------------------------------------------
# Idle timeline
# -----------------------------------------------------------------------------

def timed_grants(results):
    return [(timed.edge, timed.result.tenant, timed.result.bytes) for timed in results]


class TestTimeline(unittest.TestCase):

    def test_first_grant_after_eleven_cycles(self):
        scheduler = Scheduler(512)
        results = Timeline(scheduler).run([(5, 20, 0)])
        self.assertEqual(results, [Timed(11, Grant(5, 20))])

    def test_loop_of_six_cycles(self):
        scheduler = Scheduler(512)
        results = Timeline(scheduler).run([(5, 70, 0)])
        self.assertEqual(timed_grants(results), [(11, 5, 32), (17, 5, 32), (23, 5, 6)])

    # The empty enqueue writes a clear bit at edge 4, the next sets it at 5
    def test_each_write_back_from_its_own_word(self):
        scheduler = Scheduler(512)
        results = Timeline(scheduler).run([(5, 0, 0), (5, 20, 0)])
        self.assertEqual(results, [Timed(12, Grant(5, 20))])

    def test_enqueue_refused_by_a_grant_holds_its_bank(self):
        scheduler = Scheduler(512)
        results = Timeline(scheduler).run([(8, 10, 0), (9, 10, 0), (0, 10, 3), (16, 10, 0)])
        self.assertEqual(timed_grants(results), [(11, 8, 10), (12, 9, 10), (15, 0, 10),
                                                 (18, 16, 10)])

    # First candidate held, second the last winner: no pick at edge 28
    def test_held_first_and_last_winner(self):
        scheduler = Scheduler(512)
        for tenant in (289, 297, 306):
            guaranteed_only(scheduler, tenant, 60000)
        results = Timeline(scheduler).run([(289, 10, 19), (297, 20, 0), (306, 5000, 0),
                                           (289, 40, 3), (313, 0, 0)])
        self.assertEqual(timed_grants(results), [(11, 289, 10), (31, 297, 20), (32, 306, 4096),
                                                 (35, 289, 40), (38, 306, 904)])

    # First candidate the last winner, second held: the second waits for the hold
    def test_last_winner_and_held_second(self):
        scheduler = Scheduler(512)
        results = Timeline(scheduler).run([(36, 10, 19), (44, 10, 0), (292, 50, 0),
                                           (300, 10, 3), (316, 0, 0)])
        self.assertEqual(timed_grants(results), [(11, 36, 10), (31, 44, 10), (32, 292, 32),
                                                 (36, 300, 10), (38, 292, 18)])

    # Port order of the testbench's pick_order run: six guaranteed blockers
    # keep the surplus pick waiting until edge 18, and the 0-byte enqueue of
    # a tenant in the winner's bank holds that bank in the cycle after
    def test_pick_order_run(self):
        blockers = (4, 6, 12, 14, 20, 17)
        cases = (
            ([(1, 21), (2, 22), (37, 23), (0, 20)], 9, 17,
             [(23, 0, 20), (24, 2, 22), (25, 37, 23), (26, 1, 21)]),
            ([(227, 20), (231, 21), (251, 22), (261, 23), (223, 24)], 7, 18,
             [(23, 223, 24), (24, 227, 20), (25, 251, 22), (26, 261, 23), (27, 231, 21)]),
            ([(3, 20), (7, 21), (27, 22), (37, 23), ("last", 24)], 15, 18,
             [(23, "last", 24), (24, 3, 20), (25, 27, 22), (26, 37, 23), (27, 7, 21)]),
            ([(227, 20), (231, 21), (251, 22), (223, 24)], 7, 18,
             [(23, 223, 24), (24, 227, 20), (25, 251, 22), (27, 231, 21)]),
            ([(3, 20), (7, 21), (27, 22), ("last", 24)], 15, 18,
             [(23, "last", 24), (24, 3, 20), (25, 27, 22), (27, 7, 21)]),
        )
        for tenants in (512, 1024):
            scheduler = Scheduler(tenants)
            for tenant in blockers:
                guaranteed_only(scheduler, tenant, 60000)
            pointers = None
            for surplus, held, hold_edge, expected in cases:
                name = lambda tenant: tenants - 1 if tenant == "last" else tenant
                enqueues = [(tenant, 4106 + i, 0) for i, tenant in enumerate(blockers)]
                enqueues += [(name(tenant), size, 0) for tenant, size in surplus]
                last = len(enqueues) - 1
                enqueues[last] = (*enqueues[last][:2], hold_edge - last - 1)
                enqueues.append((held, 0, 0))
                timeline = Timeline(scheduler, pointers)
                results = timed_grants(timeline.run(enqueues))
                pointers = timeline.stages.pointers
                wanted = [(11 + i, tenant, 4096) for i, tenant in enumerate(blockers)]
                wanted += [(17 + i, tenant, 10 + i) for i, tenant in enumerate(blockers)]
                wanted += [(edge, name(tenant), size) for edge, tenant, size in expected]
                self.assertEqual(results, sorted(wanted))

    def test_outcome_does_not_depend_on_the_pointers(self):
        enqueues = [(36, 10, 19), (44, 10, 0), (292, 50, 0), (300, 10, 3), (316, 0, 0)]
        outcomes = [Timeline(Scheduler(512), pointers).run(enqueues)
                    for pointers in ((0, 0), (511, 511), (263, 37))]
        self.assertEqual(outcomes[0], outcomes[1])
        self.assertEqual(outcomes[0], outcomes[2])

    # Edge 6 finds tenant 0 picked, so the enqueues of bank 0 queue up
    def test_full_ingress_is_refused(self):
        scheduler = Scheduler(512)
        with self.assertRaises(RuntimeError):
            Timeline(scheduler).run([(0, 10, 5), (8, 10, 0), (16, 10, 0), (24, 10, 0)])


# -----------------------------------------------------------------------------
# Enqueue and saturation
# -----------------------------------------------------------------------------

class TestEnqueue(unittest.TestCase):

    def test_zero_byte_enqueue(self):
        scheduler = Scheduler()
        scheduler.enqueue(77, 0)
        self.assertEqual(scheduler.state[77].backlog, 0)
        self.assertIsNone(scheduler.next_grant())
        self.assertEqual(scheduler.counters.enq_count, 1)
        self.assertEqual(scheduler.counters.grant_count, 0)
        self.assertEqual(scheduler.counters.drop_count, 0)

    def test_saturation(self):
        scheduler = Scheduler()
        surplus_only(scheduler, 613, 0)
        for _ in range(1024):
            scheduler.enqueue(613, 16383)
        self.assertEqual(scheduler.state[613].backlog, 16776192)
        self.assertEqual(scheduler.counters.sat_count, 0)
        self.assertEqual(scheduler.read_register(REG_ERROR), 0)

        scheduler.enqueue(613, 16383)
        self.assertEqual(scheduler.state[613].backlog, BACKLOG_MAX)
        self.assertEqual(BACKLOG_MAX, 16777215)
        self.assertEqual(scheduler.counters.sat_count, 1)
        self.assertEqual(scheduler.read_register(REG_ERROR), 613 << 16 | 1)
        self.assertEqual(scheduler.counters.enq_count, 1025)

    def test_saturation_tenant_latched_once(self):
        scheduler = Scheduler()
        scheduler.state[613].backlog = BACKLOG_MAX - 10
        scheduler.state[614].backlog = BACKLOG_MAX - 10
        scheduler.set_weight(613, 0)
        scheduler.set_weight(614, 0)
        scheduler.enqueue(613, 11)
        scheduler.enqueue(614, 11)
        scheduler.enqueue(613, 5)
        self.assertEqual(scheduler.counters.sat_count, 3)
        self.assertEqual(scheduler.read_register(REG_ERROR), 613 << 16 | 1)

        scheduler.write_register(REG_ERROR, 1)
        self.assertEqual(scheduler.read_register(REG_ERROR), 0)
        scheduler.enqueue(614, 1)
        self.assertEqual(scheduler.read_register(REG_ERROR), 614 << 16 | 1)

    def test_reaching_maximum_is_not_saturation(self):
        scheduler = Scheduler()
        scheduler.state[4].backlog = BACKLOG_MAX - 10
        scheduler.set_weight(4, 0)
        scheduler.enqueue(4, 10)
        self.assertEqual(scheduler.state[4].backlog, BACKLOG_MAX)
        self.assertEqual(scheduler.counters.sat_count, 0)
        scheduler.enqueue(4, 0)
        self.assertEqual(scheduler.counters.sat_count, 0)

    def test_out_of_range_tenant(self):
        scheduler = Scheduler(tenants=512)
        scheduler.enqueue(600, 100)
        self.assertEqual(scheduler.read_register(REG_ERROR), 0x2)
        self.assertEqual(scheduler.counters.enq_count, 1)
        self.assertEqual(scheduler.counters.sat_count, 0)
        self.assertIsNone(scheduler.next_grant())
        scheduler.write_register(REG_ERROR, 0x2)
        self.assertEqual(scheduler.read_register(REG_ERROR), 0)

    def test_port_limits(self):
        scheduler = Scheduler()
        with self.assertRaises(ValueError):
            scheduler.enqueue(1, 16384)
        with self.assertRaises(ValueError):
            scheduler.enqueue(1024, 1)


# -----------------------------------------------------------------------------
# Replenish
# -----------------------------------------------------------------------------

class TestReplenish(unittest.TestCase):

    def test_credit_capped(self):
        scheduler = Scheduler()
        scheduler.set_class(5, 2000, 5000)
        guaranteed_only(scheduler, 60, 0, rate_class=5)
        credits = []
        for _ in range(4):
            scheduler.epoch()
            credits.append(scheduler.state[60].credit)
        self.assertEqual(credits, [2000, 4000, 5000, 5000])

    def test_credit_above_cap_kept(self):
        scheduler = Scheduler()
        scheduler.set_class(5, 2000, 5000)
        guaranteed_only(scheduler, 61, 9000, rate_class=5)
        scheduler.epoch()
        self.assertEqual(scheduler.state[61].credit, 9000)

    def test_overdraft_repaid(self):
        scheduler = Scheduler()
        scheduler.set_class(5, 2000, 5000)
        guaranteed_only(scheduler, 62, -3000, rate_class=5)
        credits = []
        for _ in range(5):
            scheduler.epoch()
            credits.append(scheduler.state[62].credit)
        self.assertEqual(credits, [-1000, 1000, 3000, 5000, 5000])

    def test_zero_increment_leaves_credit(self):
        scheduler = Scheduler()
        guaranteed_only(scheduler, 63, -4095)
        guaranteed_only(scheduler, 64, 40000)
        scheduler.epoch()
        self.assertEqual(scheduler.state[63].credit, -4095)
        self.assertEqual(scheduler.state[64].credit, 40000)

    def test_guaranteed_sizes_follow_backlog(self):
        scheduler = Scheduler()
        scheduler.set_class(6, 8192, 8192)
        guaranteed_only(scheduler, 65, 0, rate_class=6)
        scheduler.enqueue(65, 12388)
        self.assertEqual(scheduler.drain(), [])

        grants = []
        for _ in range(3):
            scheduler.epoch()
            grants += scheduler.drain()
        self.assertEqual(grants, [(65, 4096)] * 3 + [(65, 100)])
        self.assertEqual(scheduler.state[65].credit, 8192)

    def test_rate_class_field_write(self):
        scheduler = Scheduler()
        scheduler.set_class(2, 100, 1000)
        scheduler.set_class(3, 300, 1000)
        guaranteed_only(scheduler, 66, 0, rate_class=2)
        scheduler.epoch()
        scheduler.set_rate_class(66, 3)
        scheduler.epoch()
        self.assertEqual(scheduler.state[66].credit, 400)


# -----------------------------------------------------------------------------
# Register port
# -----------------------------------------------------------------------------

class TestRegisters(unittest.TestCase):

    def test_reset_values(self):
        scheduler = Scheduler()
        self.assertEqual(scheduler.read_register(REG_ID), 0x49534348)
        self.assertEqual(scheduler.read_register(REG_CONTROL), 1)
        self.assertEqual(scheduler.read_register(REG_EPOCH_LEN), 512)
        self.assertEqual(scheduler.read_register(REG_SURPLUS_SHIFT), 5)
        self.assertEqual(scheduler.read_register(REG_ERROR), 0)
        self.assertEqual(scheduler.read_register(0x0400), 0)

    def test_rate_class_register(self):
        scheduler = Scheduler()
        scheduler.write_register(REG_RATE_CLASS + 4 * 7, 5000 << 16 | 2000)
        self.assertEqual(scheduler.classes[7].increment, 2000)
        self.assertEqual(scheduler.classes[7].cap, 5000)
        self.assertEqual(scheduler.read_register(REG_RATE_CLASS + 4 * 7), 5000 << 16 | 2000)

    def test_tenant_word_access(self):
        scheduler = Scheduler()
        scheduler.write_register(REG_TENANT_SEL, 517)
        scheduler.write_register(REG_TENANT_WEIGHT, 0xFF)
        scheduler.write_register(REG_TENANT_RATE_CLASS, 9)
        scheduler.write_register(REG_TENANT_CREDIT, 0x1F001)
        scheduler.write_register(REG_TENANT_DEFICIT, 0x1FFF)
        scheduler.enqueue(517, 300)
        entry = scheduler.state[517]
        self.assertEqual((entry.weight, entry.rate_class, entry.credit, entry.deficit, entry.backlog),
                         (31, 9, -4095, 4095, 300))

        low = scheduler.read_register(REG_TENANT_WORD_LO)
        high = scheduler.read_register(REG_TENANT_WORD_HI)
        self.assertEqual(high << 32 | low, entry.word)

    def test_deficit_command_limit(self):
        scheduler = Scheduler()
        scheduler.set_deficit(1, 5000)
        self.assertEqual(scheduler.state[1].deficit, 4095)
        scheduler.set_deficit(1, 0x2000 | 12)
        self.assertEqual(scheduler.state[1].deficit, 12)

    def test_counters(self):
        scheduler = Scheduler()
        scheduler.set_shift(7)
        surplus_only(scheduler, 80, 31)
        scheduler.enqueue(80, 5000)
        scheduler.enqueue(81, 0)
        self.assertEqual(scheduler.drain(), [(80, 3968), (80, 1032)])
        self.assertEqual(scheduler.read_register(REG_ENQ_COUNT), 2)
        self.assertEqual(scheduler.read_register(REG_GRANT_COUNT), 2)
        self.assertEqual(scheduler.read_register(REG_GRANT_BYTES), 5000)
        self.assertEqual(scheduler.read_register(REG_DROP_COUNT), 0)
        self.assertEqual(scheduler.read_register(REG_SAT_COUNT), 0)

        scheduler.write_register(REG_GRANT_BYTES, 0x1234)
        self.assertEqual(scheduler.read_register(REG_GRANT_BYTES), 0)
        self.assertEqual(scheduler.read_register(REG_GRANT_COUNT), 2)

    def test_counter_wraps(self):
        scheduler = Scheduler()
        scheduler.counters.grant_bytes = COUNTER_MASK - 99
        scheduler.enqueue(2, 300)
        scheduler.drain()
        self.assertEqual(scheduler.read_register(REG_GRANT_BYTES), 200)


if __name__ == "__main__":
    unittest.main()
