"""Tests of the reference model and of the case files written from it."""

import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import are_model as model  # noqa: E402
import gen_cases  # noqa: E402

NONE = model.NONE
PINNED_MIX_ONE = 0x688990C0
PINNED_FOLD = 0x98C4C5EC


def stream(length, blocks, scale=0x10):
    """A host stream with nonzero blocks at the given indices; element e of block i is 100 i + e."""
    return [
        (index, scale,
         [100 * index + element + 1 for element in range(model.ELEMENTS)]
         if index in blocks else [0] * model.ELEMENTS,
         index == length - 1)
        for index in range(length)
    ]


def summary(requests):
    return [("block" if request.kind else "empty", request.index, request.next)
            for request in requests]


# Hash


def test_mix32_values():
    assert model.mix32(0) == 0
    # Pinned so that a change of the hash, which the testbench must follow, is seen
    assert model.mix32(1) == PINNED_MIX_ONE
    assert model.fold([1, 2, 3]) == PINNED_FOLD


def test_mix32_is_a_bijection_on_a_sample():
    values = {model.mix32(value) for value in range(1 << 16)}
    assert len(values) == 1 << 16


# Round protocol


def test_worked_example_of_the_specification():
    # Worker A has blocks 2 and 5, worker B has 0 and 5
    rounds, members = model.run_rounds([stream(6, {2, 5}), stream(6, {0, 5})])
    assert [summary(requests) for requests, _ in rounds] == [
        [("empty", 0, 2), ("block", 0, 5)],
        [("block", 2, 5), ("empty", 2, 5)],
        [("block", 5, NONE), ("block", 5, NONE)],
    ]
    assert [(reply.kind, reply.index, reply.gnext) for _, reply in rounds] == [
        (1, 0, 2), (1, 2, 5), (1, 5, NONE)]
    assert all(member.done for member in members)


def test_worked_example_sums():
    a, b = stream(6, {2, 5}), stream(6, {0, 5})
    rounds, _ = model.run_rounds([a, b])
    assert rounds[0][1].data == b[0][2]
    assert rounds[1][1].data == a[2][2]
    assert rounds[2][1].data == [x + y for x, y in zip(a[5][2], b[5][2])]


def test_first_round_never_sends_a_later_block():
    # Block 0 of the engine is zero: its first request is empty with next 2, never block 2
    rounds, _ = model.run_rounds([stream(4, {2, 3}), stream(4, {0, 1, 2, 3})])
    assert summary(rounds[0][0])[0] == ("empty", 0, 2)
    assert summary(rounds[2][0])[0] == ("block", 2, 3)


def test_no_block_anywhere_ends_in_one_empty_round():
    rounds, _ = model.run_rounds([stream(3, set()), stream(3, set())])
    assert len(rounds) == 1
    reply = rounds[0][1]
    assert (reply.kind, reply.index, reply.gnext) == (0, 0, NONE)


def test_round_zero_with_no_block_zero_is_an_empty_reply():
    rounds, _ = model.run_rounds([stream(5, {3}), stream(5, {2, 4})])
    reply = rounds[0][1]
    assert (reply.kind, reply.gnext) == (0, 2)
    assert [r.index for _, r in rounds] == [0, 2, 3, 4]


def test_sum_wraps_at_32_bits():
    big = [(0, 1, [0xFFFFFFFF] * model.ELEMENTS, True)]
    one = [(0, 2, [2] * model.ELEMENTS, True)]
    rounds, _ = model.run_rounds([big, one])
    assert rounds[0][1].data == [1] * model.ELEMENTS
    assert rounds[0][1].scale == 2


def test_sequence_wraps_after_255():
    worker = model.Worker(stream(3, {0, 1, 2}))
    worker.sequence = 0xFF
    request = worker.request()
    worker.accept(request, model.Reply(1, 0, 1, 0, 0xFF, request.data))
    assert worker.sequence == 0
    assert worker.expected == 1
    assert worker.queue[0][0] == 1


def test_final_zero_block_leaves_only_the_marker():
    worker = model.Worker(stream(4, {0, 1, 2}))
    assert [entry[0] for entry in worker.queue] == [0, 1, 2, NONE]
    assert worker.zero_blocks == 1


def test_aggregator_refuses_workers_out_of_step():
    first = model.Request(1, 0, 1, 0, 0, [0] * model.ELEMENTS)
    second = model.Request(1, 1, 2, 0, 0, [0] * model.ELEMENTS)
    with pytest.raises(AssertionError):
        model.aggregate([first, second])


def test_engine_requests_follow_the_protocol_on_generated_data():
    case = gen_cases.build("sparse")["sparse"]
    job = case.jobs[0]
    for unit in job.enabled[:24]:
        outcome = model.run_unit(case.seed, case.workers, job, unit)
        nonzero = [index for index in range(job.profiles[unit].length)
                   if model.is_nonzero(case.seed, job, 0, unit, index)]
        sent = [r.request.index for r in outcome.rounds if r.request.kind]
        assert sent == nonzero
        assert outcome.rounds[0].request.index == 0
        assert outcome.rounds[-1].reply.gnext == NONE


def test_dense_unit_has_one_round_per_block():
    case = gen_cases.build("workload")["workload"]
    outcome = model.run_unit(case.seed, case.workers, case.jobs[0], 5)
    assert len(outcome.rounds) == gen_cases.WORKLOAD_LENGTH
    assert all(r.request.kind and r.reply.kind for r in outcome.rounds)


def test_full_ring_job_wraps_every_index_ring():
    case = gen_cases.build("fill_burst")["fill_burst"]
    job = case.jobs[3]
    ring_words = 256 // model.UNITS_PER_SLICE
    assert job.watermark == model.BLOCKS_PER_UNIT and job.batch < model.BLOCKS_PER_UNIT
    assert {unit // model.UNITS_PER_SLICE for unit in job.enabled} == set(range(model.SLICES))
    for unit in job.enabled:
        outcome = model.run_unit(case.seed, case.workers, job, unit)
        # One index word per block sent and one for the marker
        words = sum(1 for round_ in outcome.rounds if round_.request.kind) + 1
        assert words > ring_words


def test_dropping_job_drops_blocks_on_every_slice():
    case = gen_cases.build("fill_burst")["fill_burst"]
    job = case.jobs[4]
    dropped = [0] * model.SLICES
    final_dropped = 0
    for unit in job.enabled:
        profile = job.profiles[unit]
        zeros = [index for index in range(profile.length)
                 if not model.is_nonzero(case.seed, job, 0, unit, index)]
        dropped[unit // model.UNITS_PER_SLICE] += len(zeros)
        final_dropped += profile.length - 1 in zeros
    assert min(dropped) > 0
    assert final_dropped > 0


def test_latency_case_has_a_lone_unit_in_each_kind_of_slice():
    case = gen_cases.build("latency")["latency"]
    lone = [job.enabled[0] // model.UNITS_PER_SLICE for job in case.jobs if len(job.enabled) == 1]
    assert any(slice_ < 2 for slice_ in lone) and any(slice_ >= 2 for slice_ in lone)


# Built size


def test_built_size():
    assert (model.UNITS_PER_SLICE, model.UNITS, model.BLOCKS_PER_UNIT) == (12, 96, 10)
    assert model.CAPABILITY == 0x08200A0C
    assert (min(model.BATCH_RANGE), max(model.BATCH_RANGE)) == (1, 9)
    assert (min(model.WATERMARK_RANGE), max(model.WATERMARK_RANGE)) == (2, 10)


@pytest.mark.parametrize("settings", [{"batch": 10}, {"batch": 0}, {"watermark": 1},
                                      {"watermark": 11}, {"profiles": {96: model.Profile(length=1)}}])
def test_job_outside_the_built_size_is_refused(settings):
    with pytest.raises(AssertionError):
        model.Job(tag=0, **settings)


def test_cases_stay_inside_the_built_size():
    for case in gen_cases.build().values():
        for job in case.jobs:
            assert max(job.enabled) < model.UNITS
            assert job.enable_words()[model.UNITS // 32:] == [0] * (model.ENABLE_WORDS - model.UNITS // 32)
    deepest = [job for case in gen_cases.build().values() for job in case.jobs
               if job.batch == model.BLOCKS_PER_UNIT - 1 and job.watermark == model.BLOCKS_PER_UNIT]
    assert deepest


# Batch request order and case files


def test_poll_order_interleaves_slices():
    order = model.poll_order(range(model.UNITS))
    assert order[:9] == [0, 12, 24, 36, 48, 60, 72, 84, 1]
    assert order[-1] == 95
    assert sorted(order) == list(range(model.UNITS))
    assert model.poll_order([3, 13, 14, 95]) == [13, 14, 3, 95]


def test_request_digest_sees_every_field():
    case = gen_cases.build("latency")["latency"]
    rounds = model.run_unit(case.seed, case.workers, case.jobs[0], 37).rounds
    base = model.request_digest(rounds)
    changed = [model.Round(model.Request(**{**vars(rounds[0].request), "scale": 1}),
                           rounds[0].reply)] + rounds[1:]
    assert model.request_digest(changed) != base


def read_case(path):
    return [int(line, 16) for line in path.read_text().splitlines()
            if line and not line.startswith("//")]


def test_case_layout_round_trips():
    case = gen_cases.build("stream_end")["stream_end"]
    words = model.case_words(case)
    assert words[:6] == [model.CASE_MAGIC, case.seed, case.workers, len(case.jobs),
                         model.hash_check(case.seed), model.UNITS_PER_SLICE]
    for number, job in enumerate(case.jobs):
        start = words[6 + number]
        header = words[start:start + model.JOB_HEADER_WORDS]
        assert header[:7] == [job.tag, job.batch, job.watermark, job.timeout, job.limit,
                              job.worker_id, job.agg_base]
        assert header[8:8 + model.ENABLE_WORDS] == job.enable_words()
        complete, count, order_count = header[8 + model.ENABLE_WORDS:]
        assert (complete, count) == (1, len(job.enabled))
        records = words[start + model.JOB_HEADER_WORDS:
                        start + model.JOB_HEADER_WORDS + count * model.UNIT_WORDS]
        assert [word & 0xFF for word in records[0::model.UNIT_WORDS]] == job.enabled
        assert [(word >> 8) & 0xFF for word in records[0::model.UNIT_WORDS]] == \
            [job.profiles[unit].length for unit in job.enabled]
        for unit, result_count, digest in zip(job.enabled, records[5::model.UNIT_WORDS],
                                              records[6::model.UNIT_WORDS]):
            results = model.run_unit(case.seed, case.workers, job, unit).results
            assert result_count == len(results)
            assert digest == model.result_digest(results)
        order_start = start + model.JOB_HEADER_WORDS + count * model.UNIT_WORDS
        assert words[order_start:order_start + order_count] == model.poll_order(job.enabled)


def test_result_digest_sees_order():
    case = gen_cases.build("latency")["latency"]
    results = model.run_unit(case.seed, case.workers, case.jobs[0], 37).results
    assert model.result_digest(results) != model.result_digest(results[1:] + results[:1])


@pytest.mark.parametrize("name", sorted(gen_cases.build()))
def test_case_files_are_up_to_date(name):
    case = gen_cases.build(name)[name]
    path = ROOT / "tests" / "cases" / f"{name}.hex"
    assert path.read_text() == model.format_case(case, gen_cases.GENERATOR)
    words = read_case(path)
    assert len(words) < 1 << 13
