# Reference model tests

import itertools
import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import switch_model as model  # noqa: E402


def user_header(priority=1, bitmap=0x1, channel=0, label=0x1234):
    return model.encode_header(priority, bitmap, channel, model.CELL_USER, label)


# header code

def test_clean_header_has_even_parity_and_zero_syndrome():
    for bitmap, channel, label in itertools.product(range(16), range(8), (0, 0xFFFF, 0x5A5A)):
        word = user_header(bitmap & 1, bitmap, channel, label)
        assert bin(word).count("1") % 2 == 0
        assert model.check_header(word) == ("ok", word)


def test_check_bits_follow_position_rule():
    # Data bit 6 sits at position 3, so it sets h[0] and h[1] and the overall parity.
    word = 1 << 6
    assert model.header_check_bits(word) == 0b100011


def test_every_single_error_is_corrected():
    word = user_header(0, 0x9, 3, 0xBEEF)
    for bit in range(32):
        status, fixed = model.check_header(word ^ (1 << bit))
        assert status == "corrected"
        assert fixed == word


def test_every_double_error_is_detected():
    word = user_header(1, 0x6, 1, 0x0F0F)
    for first, second in itertools.combinations(range(32), 2):
        status, _ = model.check_header(word ^ (1 << first) ^ (1 << second))
        assert status == "uncorrectable"


def test_checker_rejects_a_bad_word():
    word = user_header()
    assert model.check_header(word ^ 0b11)[0] != "ok"
    assert model.classify(word ^ 0b11).outcome == "uncorrectable"


# header classification

@pytest.mark.parametrize(
    "bitmap, channel, cell_type, outcome",
    [
        (0x1, 0, model.CELL_USER, "user"),
        (0x0, 0, model.CELL_USER, "invalid"),
        (0x2, 4, model.CELL_USER, "invalid"),
        (0x2, 7, model.CELL_USER, "invalid"),
        (0x4, 3, model.CELL_RESERVED, "invalid"),
        (0x8, 1, model.CELL_IDLE, "idle"),
        (0x3, 2, model.CELL_SIGNALING, "signaling"),
    ],
)
def test_classify(bitmap, channel, cell_type, outcome):
    word = model.encode_header(0, bitmap, channel, cell_type, 0x0101)
    assert model.classify(word, channels=4).outcome == outcome


def test_channel_limit_follows_the_design_package():
    last = model.DOWNLINK_CHANNELS - 1
    word = model.encode_header(0, 0x2, last, model.CELL_USER, 0x0101)
    assert model.classify(word).outcome == "user"


def test_corrected_header_is_classified_after_correction():
    word = model.encode_header(1, 0x0, 0, model.CELL_USER, 0)
    verdict = model.classify(word ^ (1 << 27))
    assert verdict.corrected
    assert verdict.outcome == "invalid"


def test_bandwidth_request_clamps_slots():
    assert model.bandwidth_request(0x0000_0540) == (64, 1, 1)
    assert model.bandwidth_request(0x0000_02FF) == (128, 2, 0)
    assert model.bandwidth_request(0x0000_0380) == (128, 3, 0)


def test_queue_is_lowest_beam():
    header = model.Header.unpack(user_header(1, 0xA))
    assert header.queue_beam == 1
    assert header.queue == 3


# admission

def test_admission_counts_and_idle_is_silent():
    port = model.Port(0)
    assert port.receive(user_header()) == "admitted"
    assert port.receive(model.encode_header(1, 1, 0, model.CELL_IDLE, 0)) == "idle"
    assert port.receive(model.encode_header(1, 0, 0, model.CELL_USER, 0)) == "invalid"
    assert port.receive(user_header() ^ 0b101) == "uncorrectable"
    assert port.receive(user_header() ^ (1 << 20)) == "admitted"
    counters = port.counters
    assert counters["CELLS_IN"] == 2
    assert counters["INVALID_DROPS"] == 1
    assert counters["HEADER_UNCORRECTABLE"] == 1
    assert counters["HEADER_CORRECTED"] == 1
    assert sum(counters.values) == 5


def test_destination_limit_counts_both_classes():
    port = model.Port(0, low_threshold=0xFF)
    for index in range(64):
        assert port.receive(user_header(index & 1, 0x4)) == "admitted"
    assert port.receive(user_header(1, 0x4)) == "destination"
    assert port.receive(user_header(1, 0xC)) == "destination"
    assert port.receive(user_header(0, 0x8)) == "admitted"


def test_full_is_tested_before_destination_limit():
    port = model.Port(0, low_threshold=0xFF)
    for beam in (0, 1):
        for _ in range(64):
            assert port.receive(user_header(0, 1 << beam)) == "admitted"
    assert port.occupancy == 128
    assert port.receive(user_header(1, 0x1)) == "full"
    assert port.receive(user_header(0, 0x4)) == "full"
    assert port.counters["FULL_DROPS"] == 2
    assert port.counters["DESTINATION_DROPS"] == 0


def test_destination_limit_is_tested_before_threshold():
    port = model.Port(0, low_threshold=64)
    for _ in range(64):
        assert port.receive(user_header(0, 0x1)) == "admitted"
    assert port.receive(user_header(0, 0x1)) == "destination"
    assert port.receive(user_header(0, 0x2)) == "low"
    assert port.receive(user_header(1, 0x2)) == "admitted"
    assert port.counters["LOW_PRIORITY_DROPS"] == 1
    assert port.counters["DESTINATION_DROPS"] == 1


def test_low_threshold_spares_high_class():
    port = model.Port(0, low_threshold=8)
    outcomes = [port.receive(user_header(0, 0x2)) for _ in range(10)]
    assert outcomes.count("admitted") == 8
    assert outcomes.count("low") == 2
    assert port.receive(user_header(1, 0x2)) == "admitted"


def test_counters_saturate():
    counters = model.Counters()
    counters.bump("CELLS_IN", 0x1_0005)
    assert counters["CELLS_IN"] == 0xFFFF
    counters.bump("CELLS_IN")
    assert counters["CELLS_IN"] == 0xFFFF


# queues and multicast

def test_grant_outside_residual_is_refused():
    port = model.Port(0)
    port.receive(user_header(1, 0xA))
    with pytest.raises(ValueError):
        port.grant(3, 0x1, 0)


def test_multicast_head_blocks_until_served():
    port = model.Port(0)
    port.receive(user_header(1, 0xA, label=1))
    port.receive(user_header(1, 0x2, label=2))
    first = port.grant(3, 0x2, 0)
    assert first.residual == 0x8
    assert port.head(3) is first
    port.grant(3, 0x8, 1)
    assert model.Header.unpack(port.head(3).header).label == 2


def test_residual_expires_after_one_frame():
    port = model.Port(0)
    port.receive(user_header(1, 0xA, label=1))
    port.receive(user_header(1, 0x2, label=2))
    port.expire(10)
    port.grant(3, 0x2, 10)
    assert port.expire(10 + model.FRAME_SLOTS - 1) == []
    expired = port.expire(10 + model.FRAME_SLOTS)
    assert [residual for _, residual in expired] == [0x8]
    assert port.counters["EXPIRY_DROPS"] == 1
    assert model.Header.unpack(port.head(3).header).label == 2


# allocator

def empty_requests():
    return [[[0, 0] for _ in range(model.PORTS)] for _ in range(model.PORTS)]


def reserved_slots(plan, output):
    return [slot for slot, entry in enumerate(plan) if model.plan_reservation(entry, output)]


def test_allocator_uses_output_parity():
    requests = empty_requests()
    requests[0][3][0] = 40
    requests[1][2][1] = 24
    requests[2][1][1] = 100
    requests[3][0][0] = 128
    plan = model.allocate(requests)
    for output in range(model.PORTS):
        assert all(slot % 2 == output % 2 for slot in reserved_slots(plan, output))
    assert len(reserved_slots(plan, 3)) == 40
    assert len(reserved_slots(plan, 2)) == 24
    assert len(reserved_slots(plan, 1)) == 100
    assert len(reserved_slots(plan, 0)) == 128


def test_allocator_limits_per_slot_and_per_source():
    requests = empty_requests()
    for output in range(model.PORTS):
        requests[0][output][1] = 128
    plan = model.allocate(requests)
    count = 0
    for entry in plan:
        sources = [model.plan_reservation(entry, o) for o in range(model.PORTS)]
        sources = [s[0] for s in sources if s is not None]
        assert len(sources) == len(set(sources))
        count += len(sources)
    assert count == model.SOURCE_SLOT_LIMIT


def test_allocator_tie_prefers_high_class_then_lowest_source():
    requests = empty_requests()
    requests[2][1][0] = 5
    requests[1][1][1] = 5
    requests[3][1][1] = 5
    plan = model.allocate(requests)
    first = [model.plan_reservation(plan[slot], 1) for slot in reserved_slots(plan, 1)[:3]]
    assert first == [(1, 1), (3, 1), (2, 0)]


def test_allocator_disabled_plans_nothing():
    requests = empty_requests()
    requests[0][0][0] = 10
    assert model.allocate(requests, enabled=False) == [0] * model.FRAME_SLOTS


# planner under contention

def saturate(switch, source, header):
    port = switch.ports[source]
    while port.receive(header) == "admitted":
        pass


def run_contention(requests, frames, reserved_source, output, cell_class):
    switch = model.SlotSwitch(requests)
    high = {o: user_header(1, 1 << o) for o in range(model.PORTS)}
    low = {o: user_header(0, 1 << o) for o in range(model.PORTS)}
    counts = []
    for frame in range(frames):
        for _ in range(model.FRAME_SLOTS):
            for source in range(model.PORTS):
                if source == reserved_source:
                    saturate(switch, source, low[output] if cell_class == 0 else high[output])
                else:
                    saturate(switch, source, high[output])
            switch.step()
        served = [entry for entry in switch.delivered[output]
                  if entry[1] == reserved_source and entry[2].fields.priority == cell_class]
        counts.append(len(served))
        switch.delivered[output].clear()
    return counts


@pytest.mark.parametrize("output", [2, 3])
def test_reservation_served_in_full_under_contention(output):
    requests = empty_requests()
    requests[0][output][0] = 40
    counts = run_contention(requests, 4, 0, output, 0)
    assert counts[0] == 0
    assert all(abs(count - 40) <= 1 for count in counts[2:])
    assert abs(sum(counts[2:]) - 80) <= 1


def test_planner_never_grants_output_in_consecutive_slots():
    requests = empty_requests()
    requests[1][3][1] = 64
    switch = model.SlotSwitch(requests)
    for _ in range(3 * model.FRAME_SLOTS):
        for source in range(model.PORTS):
            saturate(switch, source, user_header(source & 1, 0x8 if source else 0xC))
        switch.step()
    previous = 0
    for _, grants in switch.grant_log:
        outputs = 0
        for _, bitmap in grants.values():
            assert not outputs & bitmap
            outputs |= bitmap
        assert not outputs & previous
        previous = outputs
    assert switch.grant_log



# arbitration fairness

def test_output_shared_by_every_input_gives_each_backlog_its_turn():
    switch = model.SlotSwitch()
    sent = [0] * model.PORTS
    for slot in range(2500):
        if slot % 2 == 0:
            for source in range(model.PORTS):
                beam = (sent[source] * (source + 1) + source) % model.PORTS
                switch.ports[source].receive(user_header(1, 1 << beam))
                sent[source] += 1
        switch.step()
    window = [entry[1] for entry in switch.delivered[3] if 500 <= entry[0] < 2000]
    counts = [window.count(source) for source in range(model.PORTS)]
    print("output 3 from each source:", counts)
    assert all(count >= 150 for count in counts)
    assert all(port.counters["EXPIRY_DROPS"] == 0 for port in switch.ports)


@pytest.mark.parametrize("source", [0, 2])
@pytest.mark.parametrize("beams", list(itertools.combinations(range(4), 3)))
def test_backlog_for_three_outputs_leaves_one_cell_a_slot(source, beams):
    switch = model.SlotSwitch()
    port = switch.ports[source]
    port.low_threshold = 255
    for index in range(60):
        port.receive(user_header(0, 1 << beams[index % 3]))
    slots = 0
    while port.occupancy:
        switch.step()
        slots += 1
    print("60 cells in", slots, "slots")
    assert slots <= 62



def run_periodic(sequences, slots):
    """Send each port's beam sequence at full rate, one cell every two slots."""
    switch = model.SlotSwitch()
    sent = [0] * model.PORTS
    for slot in range(slots):
        if slot % 2 == 0:
            for source, beams in enumerate(sequences):
                if beams:
                    beam = beams[sent[source] % len(beams)]
                    switch.ports[source].receive(user_header(1, 1 << beam))
                    sent[source] += 1
        switch.step()
    return switch


def window_counts(switch, output, start, end):
    window = [entry[1] for entry in switch.delivered[output] if start <= entry[0] < end]
    return [window.count(source) for source in range(model.PORTS)]


def test_input_taken_by_another_output_keeps_its_turn():
    switch = run_periodic([(1,), (1,), (), (1, 2)], 2000)
    counts = window_counts(switch, 1, 500, 2000)
    print("output 1 from each source:", counts)
    assert all(counts[source] >= sum(counts) // 4 - 2 for source in (0, 1, 3))
    assert all(port.counters["EXPIRY_DROPS"] == 0 for port in switch.ports)


def test_port_with_one_beam_in_six_gets_what_it_asks():
    switch = run_periodic([(3, 3, 3, 2, 2), (3,), (0, 2, 2, 1, 1, 3), (2, 3, 2, 3, 2, 2)], 2000)
    counts = window_counts(switch, 3, 500, 2000)
    print("output 3 from each source:", counts)
    assert counts[2] >= 1500 // 2 // 6 - 2
    assert all(port.counters["EXPIRY_DROPS"] == 0 for port in switch.ports)


@pytest.mark.parametrize("seed", range(24))
def test_periodic_loads_starve_no_input(seed):
    chooser = random.Random(seed)
    sequences = [tuple(chooser.randrange(model.PORTS) for _ in range(chooser.randint(1, 6)))
                 for _ in range(model.PORTS)]
    switch = run_periodic(sequences, 2000)
    for output in range(model.PORTS):
        counts = window_counts(switch, output, 500, 2000)
        for source, beams in enumerate(sequences):
            if output in beams:
                assert counts[source] > 0, (sequences, output, counts)
    assert all(port.counters["EXPIRY_DROPS"] == 0 for port in switch.ports), sequences


def run_held_turn(reserved_source, reserved_output, burst_output, burst_start, burst_cells, frames, phase):
    """Reserve one source's output in every other slot and send it a burst elsewhere.

    The other sources send in the slots of the given parity, which sets the phase of the
    burst output's grants against the reservation's slots.
    """
    requests = empty_requests()
    requests[reserved_source][reserved_output][1] = 128
    switch = model.SlotSwitch(requests)
    for port in switch.ports:
        port.low_threshold = 255
    sent = [0] * model.PORTS
    counts = []
    for frame in range(frames):
        for slot in range(model.FRAME_SLOTS):
            for source in range(model.PORTS):
                if slot % 2 != (0 if source == reserved_source else phase):
                    continue
                beam = burst_output
                if source == reserved_source and not burst_start <= sent[source] < burst_start + burst_cells:
                    beam = reserved_output
                switch.ports[source].receive(user_header(1, 1 << beam))
                sent[source] += 1
            switch.step()
        counts.append(window_counts(switch, burst_output, 0, switch.slot))
        switch.delivered[burst_output].clear()
    return switch, counts


def check_held_turn(switch, counts, reserved_source, first_frame):
    others = [source for source in range(model.PORTS) if source != reserved_source]
    print("burst output per frame:", counts)
    for frame in range(first_frame, len(counts)):
        assert all(counts[frame][source] >= 128 // 3 - 4 for source in others), (frame, counts[frame])
    assert all(switch.ports[source].counters["EXPIRY_DROPS"] == 0 for source in others)


def test_held_turn_leaves_the_other_inputs_their_turns():
    switch, counts = run_held_turn(3, 1, 3, 387, 43, 12, 1)
    check_held_turn(switch, counts, 3, 4)


@pytest.mark.parametrize("seed", range(24))
def test_held_turn_with_random_outputs_and_bursts(seed):
    chooser = random.Random(seed)
    reserved_source = chooser.randrange(model.PORTS)
    reserved_output, burst_output = chooser.sample(range(model.PORTS), 2)
    burst_cells = chooser.randint(20, 60)
    burst_start = chooser.randint(200, 500)
    phase = chooser.randrange(2)
    switch, counts = run_held_turn(reserved_source, reserved_output, burst_output, burst_start, burst_cells, 10,
                                   phase)
    check_held_turn(switch, counts, reserved_source, (burst_start + burst_cells) // 128 + 2)


@pytest.mark.parametrize("reserve", [64, 127])
def test_whole_egress_reserve_leaves_high_class_the_rest(reserve):
    output, high_source, low_source, slots = 2, 0, 3, 50
    requests = empty_requests()
    requests[low_source][output][0] = slots
    switch = model.SlotSwitch(requests)
    switch.egress_reserve = reserve
    switch.ports[low_source].low_threshold = 255
    counts = []
    for frame in range(6):
        for slot in range(model.FRAME_SLOTS):
            if slot % 2 == 0:
                switch.ports[high_source].receive(user_header(1, 1 << output))
                switch.ports[low_source].receive(user_header(0, 1 << output))
            switch.step()
        counts.append(window_counts(switch, output, 0, switch.slot))
        switch.delivered[output].clear()
    print("output", output, "per frame:", counts)
    for frame in range(2, 6):
        assert abs(counts[frame][low_source] - slots) <= 1
        assert counts[frame][high_source] >= 128 - slots - 2
    assert switch.ports[high_source].counters["EXPIRY_DROPS"] == 0


@pytest.mark.parametrize("stall_slots", [163, 212])
def test_reservation_served_again_after_a_modulator_stall(stall_slots):
    output, high_source, low_source, slots = 1, 0, 2, 40
    requests = empty_requests()
    requests[low_source][output][0] = slots
    switch = model.SlotSwitch(requests)
    switch.ports[low_source].low_threshold = 255
    counts = []
    for frame in range(9):
        for slot in range(model.FRAME_SLOTS):
            switch.modulator_ready[output] = not (frame == 4 and 20 <= slot < 20 + stall_slots)
            if slot % 2 == 0:
                switch.ports[high_source].receive(user_header(1, 1 << output))
                switch.ports[low_source].receive(user_header(0, 1 << output))
            switch.step()
        served = [entry for entry in switch.delivered[output] if entry[1] == low_source]
        counts.append(len(served))
        switch.delivered[output].clear()
    print("reserved source per frame:", counts)
    assert all(abs(counts[frame] - slots) <= 1 for frame in (2, 3, 7, 8))


# registers

def test_register_reset_values_and_unused_addresses():
    registers = model.Registers()
    assert registers.read(0x000) == 0x5053
    assert registers.read(0x001) == 0x003F
    assert registers.read(0x002) == 0x0060
    assert registers.read(0x003) == 0x0010
    for address in (0x00A, 0x03F, 0x060, 0x113, 0x180, 0x3FF):
        assert registers.read(address) == 0


def test_register_writes():
    registers = model.Registers()
    registers.write(0x000, 0x1234)
    assert registers.read(0x000) == 0x5053
    registers.write(0x002, 0xFF55)
    assert registers.read(0x002) == 0x0055
    for value, expected in [(0, 0), (77, 77), (128, 128), (129, 128), (255, 128)]:
        registers.write(0x04B, value)
        assert registers.read(0x04B) == expected
    registers.write(0x005, 0x0001)
    assert registers.read(0x005) == 0


def test_injection_flips_one_copy_and_scrub_counts():
    registers = model.Registers()
    registers.write(0x005, 1 | (1 << 2) | (2 << 4) | (3 << 6))
    assert registers.copies[0x002][2] == 0x0068
    assert registers.read(0x002) == 0x0060
    registers.scrub()
    assert registers.copies[0x002] == [0x0060] * 3
    assert registers.read(0x004) == 1
    registers.write(0x004, 0)
    assert registers.read(0x004) == 0


def test_sticky_follows_restarts_and_clearing_writes():
    registers = model.Registers()
    registers.restart(1)
    registers.restart(3)
    assert registers.read(0x009) == 0b1010
    assert registers.read(0x100 + 32 * 3 + 16) == 1
    registers.write(0x100 + 32 * 3 + 16, 0)
    assert registers.read(0x009) == 0b0010
    registers.write(0x009, 0)
    assert registers.read(0x009) == 0


def saturated_registers():
    registers = model.Registers()
    registers.values[0x004] = model.COUNTER_MAX
    registers.values[0x007] = model.COUNTER_MAX
    return registers


def flip_low_threshold(registers):
    registers.write(0x005, 1 | (1 << 2) | (0 << 4) | (2 << 6))


def test_scrub_outlives_a_clearing_write_in_its_cycle():
    registers = saturated_registers()
    flip_low_threshold(registers)
    registers.cycle(write=(0x004, 0), scrub=True)
    assert registers.read(0x004) == 1
    registers.cycle(write=(0x004, 0))
    assert registers.read(0x004) == 0


def test_swap_miss_outlives_a_clearing_write_in_its_cycle():
    registers = saturated_registers()
    registers.cycle(write=(0x007, 0), swap_miss=True)
    assert registers.read(0x007) == 1
    registers.cycle(swap_miss=True)
    assert registers.read(0x007) == 2
    registers.cycle(write=(0x007, 0))
    assert registers.read(0x007) == 0


@pytest.mark.parametrize("address", [0x009, 0x100 + 32 * 2 + 16])
def test_restart_outlives_a_clearing_write_in_its_cycle(address):
    registers = model.Registers()
    registers.cycle(write=(address, 0), restarts=[2])
    assert registers.read(0x009) == 0b0100
    registers.cycle(write=(address, 0))
    assert registers.read(0x009) == 0


def test_counter_clear_wins_over_an_increment_in_its_cycle():
    registers = model.Registers()
    registers.cycle(increments=[(1, "CELLS_IN", 5), (1, "MOD_SENT", 2)])
    registers.cycle(write=(0x100 + 32 * 1 + 0, 0), increments=[(1, "CELLS_IN", 8), (1, "MOD_SENT", 1)])
    assert registers.read(0x100 + 32 * 1 + 0) == 0
    assert registers.read(0x100 + 32 * 1 + 15) == 3


def test_critical_write_hides_a_scrub_of_its_register():
    registers = model.Registers()
    flip_low_threshold(registers)
    registers.cycle(write=(0x002, 0x0041), scrub=True)
    assert registers.read(0x002) == 0x0041
    assert registers.read(0x004) == 0


# directed cases

def test_cases_are_generated_with_banner(tmp_path):
    count = model.write_cases(tmp_path)
    vectors = (tmp_path / "header_vectors.hex").read_text().splitlines()
    assert vectors[0].startswith("// Generated by model/switch_model.py")
    assert len([line for line in vectors if not line.startswith("//")]) == count
    assert (tmp_path / "register_reset.hex").read_text().startswith("// Generated by")


def test_committed_cases_match_the_model(tmp_path):
    model.write_cases(tmp_path)
    committed = Path(__file__).resolve().parent / "cases"
    for name in ("header_vectors.hex", "register_reset.hex"):
        assert (committed / name).read_text() == (tmp_path / name).read_text()


# filled parities of the reservation run

def _served(entries):
    requests = [[[0, 0] for _ in range(model.PORTS)] for _ in range(model.PORTS)]
    for (source, beam, cell_class), slots in entries.items():
        requests[source][beam][cell_class] = slots
    served = {}
    for entry in model.allocate(requests):
        for output in range(model.PORTS):
            reserved = model.plan_reservation(entry, output)
            if reserved is not None:
                key = (reserved[0], output, reserved[1])
                served[key] = served.get(key, 0) + 1
    return served


def test_even_parity_at_112_is_served_in_full():
    entries = {(0, 0, 0): 56, (2, 2, 0): 48, (3, 0, 0): 56, (3, 2, 0): 56}
    assert _served(entries) == entries


def test_even_parity_at_128_leaves_one_slot_unserved():
    entries = {(0, 0, 0): 84, (2, 2, 0): 68, (3, 0, 0): 44, (3, 2, 0): 60}
    assert _served(entries) == {(0, 0, 0): 84, (2, 2, 0): 68, (3, 0, 0): 44, (3, 2, 0): 59}
