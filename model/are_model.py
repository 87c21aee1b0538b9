"""Reference model of Chambeshi-ARE: host streams, round protocol and switch aggregator.

Every worker of a unit runs the round protocol against one aggregator, which
adds the blocks of a round and answers with the smallest next index. Worker 0
is the engine under test. The block contents come from a 32-bit hash that the
testbench computes too, so a case file only has to carry the parameters and
the expected results.
"""

from dataclasses import dataclass, field

MASK = 0xFFFFFFFF
NONE = 0xFFFFFF

# Built size, from which every other size follows
UNITS_PER_SLICE = 12
SLICES = 8
UNITS = SLICES * UNITS_PER_SLICE
BLOCKS_PER_UNIT = 128 // UNITS_PER_SLICE
RESULT_SLOTS = 32
CAPABILITY = (SLICES << 24) | (RESULT_SLOTS << 16) | (BLOCKS_PER_UNIT << 8) | UNITS_PER_SLICE
BATCH_RANGE = range(1, BLOCKS_PER_UNIT)
WATERMARK_RANGE = range(2, BLOCKS_PER_UNIT + 1)

ELEMENTS = 32
MAX_WORKERS = 4
MAX_LENGTH = 128

HASH_START = 0x811C9DC5
TAG_DATA = 1
TAG_NONZERO = 2
TAG_SCALE = 3

CASE_MAGIC = 0x41524531
ENABLE_WORDS = 8
JOB_HEADER_WORDS = 11 + ENABLE_WORDS
UNIT_WORDS = 7


def mix32(value):
    value &= MASK
    value ^= value >> 16
    value = (value * 0x7FEB352D) & MASK
    value ^= value >> 15
    value = (value * 0x846CA68B) & MASK
    value ^= value >> 16
    return value


def fold(words):
    digest = HASH_START
    for word in words:
        digest = mix32(digest ^ (word & MASK))
    return digest


@dataclass
class Profile:
    """Shape of one unit's stream on every worker."""

    length: int = 0
    prefix0: int = 0
    density0: int = 256
    prefix_other: int = 0
    density_other: int = 256
    final_zero: bool = False


@dataclass
class Job:
    tag: int
    batch: int = 4
    watermark: int = 4
    timeout: int = 1024
    limit: int = 7
    worker_id: int = 0
    agg_base: int = 0
    profiles: dict = field(default_factory=dict)
    # A job that the testbench stops early carries no expected results
    complete: bool = True

    def __post_init__(self):
        assert self.batch in BATCH_RANGE and self.watermark in WATERMARK_RANGE
        assert all(0 <= unit < UNITS for unit in self.profiles)

    @property
    def enabled(self):
        return sorted(self.profiles)

    def enable_words(self):
        words = [0] * ENABLE_WORDS
        for unit in self.profiles:
            words[unit // 32] |= 1 << (unit % 32)
        return words


@dataclass
class Case:
    name: str
    seed: int
    workers: int
    jobs: list


# Host data


def is_nonzero(seed, job, worker, unit, index):
    profile = job.profiles[unit]
    if index >= profile.length:
        return False
    if worker == 0:
        if profile.final_zero and index == profile.length - 1:
            return False
        prefix, density = profile.prefix0, profile.density0
    else:
        prefix, density = profile.prefix_other, profile.density_other
    if index < prefix:
        return False
    draw = fold([seed, job.tag, worker, unit, index, TAG_NONZERO]) & 0xFF
    return draw < density


def block_scale(seed, job, worker, unit, index):
    return fold([seed, job.tag, worker, unit, index, TAG_SCALE]) & 0xFF


def block_data(seed, job, worker, unit, index):
    if not is_nonzero(seed, job, worker, unit, index):
        return [0] * ELEMENTS
    base = fold([seed, job.tag, worker, unit, index, TAG_DATA])
    return [mix32(base ^ element) for element in range(ELEMENTS)]


def host_stream(seed, job, worker, unit):
    """Blocks as the DMA engine delivers them: (index, scale, data, final)."""
    length = job.profiles[unit].length
    return [
        (index, block_scale(seed, job, worker, unit, index),
         block_data(seed, job, worker, unit, index), index == length - 1)
        for index in range(length)
    ]


def block_checksum(data):
    digest = 0x9E3779B9
    for element in data:
        digest = mix32(digest ^ element)
    return digest


# Round protocol


@dataclass
class Request:
    kind: int  # 1 block, 0 empty
    index: int
    next: int
    scale: int
    seq: int
    data: list


@dataclass
class Reply:
    kind: int  # 1 sum, 0 empty
    index: int
    gnext: int
    scale: int
    seq: int
    data: list


class Worker:
    """One worker's coordination unit: a queue of nonzero blocks and a marker."""

    def __init__(self, stream):
        # Zero-detect scan: all-zero blocks are dropped before the queue
        self.queue = [(index, scale, data) for index, scale, data, _ in stream if any(data)]
        self.queue.append((NONE, 0, None))
        self.expected = 0
        self.sequence = 0
        self.done = False
        self.zero_blocks = sum(1 for _, _, data, _ in stream if not any(data))

    def request(self):
        head_index, head_scale, head_data = self.queue[0]
        if head_index == self.expected:
            return Request(1, self.expected, self.queue[1][0], head_scale, self.sequence, head_data)
        return Request(0, self.expected, head_index, 0, self.sequence, [0] * ELEMENTS)

    def accept(self, request, reply):
        assert reply.index == self.expected and reply.seq == self.sequence
        if request.kind:
            self.queue.pop(0)
        self.expected = reply.gnext
        self.sequence = (self.sequence + 1) & 0xFF
        self.done = self.expected == NONE


def aggregate(requests):
    """The switch aggregator: one round's requests from every worker."""
    indices = {request.index for request in requests}
    sequences = {request.seq for request in requests}
    assert len(indices) == 1 and len(sequences) == 1, "workers out of step"
    blocks = [request for request in requests if request.kind]
    total = [0] * ELEMENTS
    for request in blocks:
        total = [(a + b) & MASK for a, b in zip(total, request.data)]
    return Reply(
        kind=1 if blocks else 0,
        index=requests[0].index,
        gnext=min(request.next for request in requests),
        scale=max((request.scale for request in blocks), default=0),
        seq=requests[0].seq,
        data=total if blocks else [0] * ELEMENTS,
    )


@dataclass
class Round:
    request: Request
    reply: Reply


@dataclass
class UnitResult:
    rounds: list
    zero_blocks: int

    @property
    def results(self):
        return [round_.reply for round_ in self.rounds if round_.reply.kind]


def run_rounds(streams):
    """Run the round protocol for host streams of every worker of one aggregator.

    Returns one (requests, reply) pair per round, requests in worker order.
    """
    members = [Worker(stream) for stream in streams]
    rounds = []
    while not members[0].done:
        requests = [member.request() for member in members]
        reply = aggregate(requests)
        for member, request in zip(members, requests):
            member.accept(request, reply)
        rounds.append((requests, reply))
        assert len(rounds) < 4 * MAX_LENGTH, "stream does not end"
    assert all(member.done for member in members)
    return rounds, members


def run_unit(seed, workers, job, unit):
    """All rounds of one unit; the requests are those of worker 0, the engine."""
    streams = [host_stream(seed, job, worker, unit) for worker in range(workers)]
    rounds, members = run_rounds(streams)
    return UnitResult([Round(requests[0], reply) for requests, reply in rounds],
                      members[0].zero_blocks)


def request_digest(rounds):
    digest = HASH_START
    for round_ in rounds:
        request = round_.request
        for word in (request.index, (request.kind << 24) | request.next,
                     (request.scale << 8) | request.seq):
            digest = mix32(digest ^ word)
    return digest


def poll_order(enabled):
    """Order of the first batch requests after a start: unit s*N + k, s before k."""
    wanted = set(enabled)
    return [slice_ * UNITS_PER_SLICE + local
            for local in range(UNITS_PER_SLICE)
            for slice_ in range(SLICES)
            if slice_ * UNITS_PER_SLICE + local in wanted]


# Case files


def hash_check(seed):
    """A word the testbench recomputes to prove that its hash matches this one."""
    return block_checksum([fold([seed, element, TAG_DATA]) for element in range(ELEMENTS)])


def case_words(case):
    """The case file as 32-bit words; the layout is read by the testbench."""
    assert 2 <= case.workers <= MAX_WORKERS
    words = [CASE_MAGIC, case.seed, case.workers, len(case.jobs), hash_check(case.seed),
             UNITS_PER_SLICE]
    offset_slots = len(words)
    words += [0] * len(case.jobs)
    for number, job in enumerate(case.jobs):
        words[offset_slots + number] = len(words)
        words += job_words(case, job)
    return words


def result_word(reply):
    return fold([reply.index, reply.scale, block_checksum(reply.data)])


def result_digest(results):
    """The write-back results of one unit in order, folded into one word."""
    return fold(result_word(reply) for reply in results)


def profile_words(unit, profile):
    assert 1 <= profile.length <= MAX_LENGTH
    assert max(profile.prefix0, profile.prefix_other) < 256
    assert max(profile.density0, profile.density_other) <= 256
    return [
        unit | (profile.length << 8) | (int(profile.final_zero) << 16),
        profile.prefix0 | (profile.prefix_other << 8),
        profile.density0 | (profile.density_other << 16),
    ]


def job_words(case, job):
    """One job: header, a record per enabled unit, the poll order."""
    outcomes = {unit: run_unit(case.seed, case.workers, job, unit) for unit in job.enabled}
    order = poll_order(job.enabled)
    records = []
    for unit in job.enabled:
        outcome = outcomes[unit]
        records += profile_words(unit, job.profiles[unit])
        records += [len(outcome.rounds), request_digest(outcome.rounds)]
        if job.complete:
            records += [len(outcome.results), result_digest(outcome.results)]
        else:
            records += [0, 0]
    header = [
        job.tag, job.batch, job.watermark, job.timeout, job.limit,
        job.worker_id, job.agg_base,
        sum(outcome.zero_blocks for outcome in outcomes.values()),
        *job.enable_words(),
        int(job.complete), len(job.enabled), len(order),
    ]
    assert len(header) == JOB_HEADER_WORDS and len(records) == UNIT_WORDS * len(job.enabled)
    return header + records + order


def format_case(case, generator):
    words = case_words(case)
    lines = [
        f"// Chambeshi-ARE testbench case '{case.name}'",
        f"// Generated by {generator} with the reference model model/are_model.py; do not edit",
    ]
    lines += [f"{word:08x}" for word in words]
    return "\n".join(lines) + "\n"
