import pytest

import pif_model as model


def run_lane(cycles, delay=2, frame=None, credits=None):
    frame = frame or model.Frame()
    return model.simulate(cycles, frames=[frame],
                          lane_on=[[False, True], [False, False]],
                          mappers=[model.Mapper(delay), None],
                          init_credits=credits)


def test_default_superframe():
    assert model.Frame().totals() == {"training": 64, "pilot": 126, "payload": 3906}


def test_shortest_training_densest_pilots():
    assert model.Frame(16, 16).totals()["pilot"] == 255


def test_longest_training_sparsest_pilots():
    assert model.Frame(1024, 255).totals() == {"training": 1024, "pilot": 13, "payload": 3059}


def test_first_fill_symbols():
    assert model.FILL[:4] == (0x03, 0xF6, 0x08, 0x34)


@pytest.mark.parametrize("training, spacing", [(16, 16), (64, 32), (16, 17), (1024, 255), (512, 100)])
def test_one_pilot_per_cycle(training, spacing):
    frame = model.Frame(training, spacing)
    for cycle in range(model.SUPERFRAME_CYCLES):
        assert frame.cycle_kinds(cycle).count(model.PILOT) <= 1


def test_payload_order_and_fill():
    frame = model.Frame(16, 16)
    result = run_lane(3 * model.SUPERFRAME_CYCLES, delay=0, frame=frame)
    lane = result.lanes[0]
    indices = [index for index, _, _ in lane.payload]
    assert indices == list(range(len(indices)))

    for time in range(model.SUPERFRAME_CYCLES, 3 * model.SUPERFRAME_CYCLES):
        cycle = time % model.SUPERFRAME_CYCLES
        for slot, kind, source in lane.slots[time]:
            symbol = (lane.psh_data[time] >> (8 * slot)) & 0xFF
            if kind == model.PAYLOAD and source == "fill":
                assert symbol == model.FILL[16 * cycle + slot]
            elif kind == model.PAYLOAD:
                assert symbol == (source & 0xFF)


@pytest.mark.parametrize("window", [24, 32])
def test_symbols_served_as_soon_as_available(window):
    frame = model.Frame(128, 26)
    result = model.simulate(3 * model.SUPERFRAME_CYCLES, frames=[frame],
                            lane_on=[[False, True], [False, False]],
                            mappers=[model.Mapper((0, 1, 2, 3, 4, 5), seed=3), None],
                            init_credits=9, window_symbols=window)
    lane = result.lanes[0]
    expected = []
    taken = 0
    for time in range(model.SUPERFRAME_CYCLES, result.cycles):
        arrived = 16 * sum(1 for beat_time in lane.beats_accepted if beat_time + 6 <= time)
        count = min(frame.payload_count(time % model.SUPERFRAME_CYCLES), arrived - taken)
        expected += [(taken + offset, time) for offset in range(count)]
        taken += count
    assert [(index, out_time) for index, _, out_time in lane.payload] == expected


def test_rate_holds_at_default_credits():
    result = model.simulate(6 * model.SUPERFRAME_CYCLES, mappers=[model.Mapper(2), model.Mapper(2)])
    for lane in range(2):
        assert min(model.payload_per_superframe(result, lane)[1:]) == 3906


# The workload run of the testbench on the RTL: both lanes start at S1 with a mapper that
# answers in two cycles, and the figure is the smallest count over lanes of the four
# superframes after the first one (cycles S1 + 256 to S1 + 1279).
@pytest.mark.parametrize("credits, payload", [(6, 3906), (5, 3375)])
def test_payload_matches_rtl_trials(credits, payload):
    result = model.simulate(5 * model.SUPERFRAME_CYCLES, mappers=[model.Mapper(2), model.Mapper(2)],
                            init_credits=credits)
    steady = [model.payload_per_superframe(result, lane)[1:5] for lane in range(2)]
    assert min(min(counts) for counts in steady) == payload


def test_credit_round_trip():
    # credit in cycle 256, beat in 258, written at edge 260, read by macro B at edge 261
    result = run_lane(2 * model.SUPERFRAME_CYCLES, delay=2, credits=1)
    credits = [time for time, credit in enumerate(result.lanes[0].map_credit) if credit]
    assert credits[:3] == [256, 262, 268]


def test_latency():
    result = run_lane(4 * model.SUPERFRAME_CYCLES, delay=0)
    first_index, beat_time, out_time = result.lanes[0].payload[0]
    assert out_time - beat_time == 6
    assert model.mapper_latency(result, 0, 2 * model.SUPERFRAME_CYCLES) <= 10


def test_beat_without_credit_is_dropped():
    beats = {time: model.counting_beat(time) for time in range(250, 300)}
    result = model.simulate(2 * model.SUPERFRAME_CYCLES, lane_on=[[False, True], [False, False]],
                            beats=[beats, None], init_credits=1)
    lane = result.lanes[0]
    assert lane.beats_dropped[:6] == [250, 251, 252, 253, 254, 255]
    credits = [time for time, credit in enumerate(lane.map_credit) if credit and time < 300]
    assert lane.beats_accepted == credits
    assert credits[:3] == [256, 260, 264]


def test_commit_applies_whole_at_the_next_superframe():
    old = model.Frame(training=64, spacing=32)
    new = model.Frame(training=128, spacing=64)
    frames = model.committed_frames(old, [(1, new)], 4)
    assert frames[0] is old and frames[1] is old
    assert frames[2] is new and frames[3] is new
    assert [frame.totals() for frame in frames[2:]] == [new.totals()] * 2
