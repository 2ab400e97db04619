import os
import random
import subprocess
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import compare  # noqa: E402
import toe_model  # noqa: E402
from toe_model import INC, POST, READ, Engine  # noqa: E402


def counter_id(slice_index, local):
    return (local << 2) | slice_index


def payload(index):
    return 0xABCD << 112 | index


def releases(records):
    return [record for record in records if record[0] == "REL"]


def status(records):
    [completion] = [record for record in records if record[0] == "CPL"]
    return completion[3]


def run_text(text, tmp_path):
    traffic = tmp_path / "in.trf"
    result = tmp_path / "out.out"
    traffic.write_text(text)
    done = subprocess.run([sys.executable, os.path.join(HERE, "toe_model.py"), str(traffic),
                           "-o", str(result)], capture_output=True, text=True, timeout=60)
    return done.returncode, (result.read_text() if result.exists() else ""), done.stderr


# HASH
# Each index below was worked out by hand from the key and index formula.
HAND_HASHES = [
    # local, threshold, index
    (0x000, 0x1, 1),                   # key 0, index = t[8:0]
    (0x005, 0x200, 4),                 # key 5 ^ t[17:9]=1 = 4, t[8:0] = 0
    (0x600, 1 << 63, 385),             # key {c[10:9]=3, 7'b0} = 384 ^ t[63] = 385
    (0x7FF, (1 << 64) - 1, 125),       # key 511 ^ 384 ^ (six fields of 511) ^ 1 = 126, 511 + 126 - 512
    (0x123, 0x12345, 247),             # key 0x123 ^ 0x091 = 0x1B2 = 434, 0x145 + 434 - 512
    (0x003, 1023, 1),                  # key 3 ^ 1 = 2, 511 + 2 - 512
    (0x003, 1024, 1),                  # key 3 ^ 2 = 1, 0 + 1
]


@pytest.mark.parametrize("local, threshold, index", HAND_HASHES)
def test_hash_by_hand(local, threshold, index):
    assert toe_model.bucket_index(local, threshold) == index


@pytest.mark.parametrize("local, threshold, index", HAND_HASHES)
def test_post_lands_in_hashed_bucket(local, threshold, index):
    engine = Engine()
    counter = counter_id(2, local)
    engine.post(counter, 1, threshold, payload(1))
    bucket = engine.buckets[2 * 512 + index]
    assert bucket.count == 1 and bucket.ways[0][2] == threshold


def test_aligned_thresholds_sweep_buckets():
    for local in (0x155, 0x003, 0x7FF):
        for base in (0, 1024, 1 << 40):
            indices = [toe_model.bucket_index(local, base + step) for step in range(512)]
            assert sorted(indices) == list(range(512))
            assert all((indices[step + 1] - indices[step]) % 512 == 1 for step in range(511))


def test_consecutive_thresholds_can_share_a_bucket_at_a_block_edge():
    edges = [(local, block) for local in range(2048) for block in range(1, 9)
             if toe_model.bucket_index(local, (block << 9) - 1) == toe_model.bucket_index(local, block << 9)]
    assert (3, 2) in edges and len(edges) > 1000


# IMMEDIATE RELEASE
def test_immediate_release_carries_next_stamp():
    engine = Engine()
    assert engine.post(8, 1, 3, payload(1)) == [("CPL", 0, 1, 0)]
    for _ in range(3):
        engine.increment(8)
    assert releases(engine.step((POST, 8, 2, 3, payload(2)))) == [("REL", 4, 8, 1, payload(2))]
    records = engine.step((POST, 8, 3, 2, payload(3)))
    assert records == [("REL", 5, 8, 1, payload(3)), ("CPL", 5, 3, 1)]
    assert engine.stamp(8) == 1
    assert engine.post(12, 4, 0, payload(4))[1] == ("CPL", 6, 4, 1)


# ORDER
def same_bucket_threshold(counter, threshold, other):
    bucket = toe_model.bucket_index(counter >> 2, threshold)
    return toe_model.threshold_for_bucket(other >> 2, 1, bucket)


def test_equal_thresholds_leave_in_post_order_across_ways_and_chain():
    engine = Engine(fanout_limit=6)
    counter, other = counter_id(1, 10), counter_id(1, 11)
    threshold = 7
    other_threshold = same_bucket_threshold(counter, threshold, other)

    # X1 A1 X2 A2 take ways 0 to 3, A3 and A4 go to the chain
    engine.post(other, 0, other_threshold, payload(100))
    engine.post(counter, 1, threshold, payload(1))
    engine.post(other, 0, other_threshold, payload(101))
    engine.post(counter, 2, threshold, payload(2))
    engine.post(counter, 3, threshold, payload(3))
    engine.post(counter, 4, threshold, payload(4))
    bucket = engine.bucket_of(counter, threshold)
    assert len(bucket.chain) == 2

    # releasing X1 and X2 refills ways 0 and 2 from the chain head
    for _ in range(other_threshold):
        engine.increment(other)
    assert [entry[4] for entry in bucket.ways] == [payload(3), payload(1), payload(4), payload(2)]
    assert not bucket.chain

    released = []
    for _ in range(threshold):
        released += releases(engine.increment(counter))
    assert [record[4] for record in released] == [payload(1), payload(2), payload(3), payload(4)]
    assert [record[3] for record in released] == [0, 1, 2, 3]
    assert len({record[1] for record in released}) == 1


def test_fill_rank_order_matches_post_order():
    engine = Engine(fanout_limit=1028, chain_limit=64)
    rng = random.Random(5)
    counter = counter_id(0, 3)
    for index in range(3000):
        value = engine.values[counter]
        if rng.random() < 0.6:
            engine.post(counter, 0, value + rng.randint(1, 3), payload(index))
        else:
            engine.increment(counter)
        for threshold in range(value + 1, value + 4):
            orders = [entry[0] for entry in engine.pending(counter, threshold)]
            assert orders == sorted(orders)


# REFILL
def test_refill_after_release():
    engine = Engine(fanout_limit=8)
    counter, other = counter_id(3, 100), counter_id(3, 200)
    threshold = 5
    other_threshold = same_bucket_threshold(counter, threshold, other)
    engine.post(counter, 0, threshold, payload(0))                  # way 0
    engine.post(other, 1, other_threshold, payload(1))              # way 1
    engine.post(counter, 2, threshold, payload(2))                  # way 2
    engine.post(other, 3, other_threshold, payload(3))              # way 3
    engine.post(other, 4, other_threshold, payload(4))              # chain
    engine.post(other, 5, other_threshold, payload(5))              # chain
    engine.post(counter, 6, threshold, payload(6))                  # chain
    bucket = engine.bucket_of(counter, threshold)
    assert len(bucket.chain) == 3 and engine.pool_free(3) == 1021
    assert engine.pool_free(0) == 1024

    for _ in range(threshold):
        engine.increment(counter)
    assert [entry[4] for entry in bucket.ways] == [payload(4), payload(1), payload(5), payload(3)]
    assert bucket.ranks[0] > bucket.ranks[3] and bucket.ranks[2] > bucket.ranks[0]
    assert not bucket.chain and engine.pool_free(3) == 1024


# LIMITS
def test_chain_limit_rejects_with_status_2():
    engine = Engine(chain_limit=2, fanout_limit=100)
    counter = counter_id(1, 7)
    statuses = [status(engine.post(counter, index, 9, payload(index))) for index in range(8)]
    assert statuses == [0, 0, 0, 0, 0, 0, 2, 2]
    engine = Engine(chain_limit=0, fanout_limit=100)
    statuses = [status(engine.post(counter, index, 9, payload(index))) for index in range(5)]
    assert statuses == [0, 0, 0, 0, 2]


def test_pool_exhaustion_rejects_with_status_2():
    engine = Engine(chain_limit=1024, fanout_limit=1028)
    counter = counter_id(2, 40)
    first = toe_model.bucket_index(counter >> 2, 1000)
    second = (first + 1) % 512

    # 4 ways and 24 chain entries in one bucket, 4 and 1,000 in another
    for bucket, count, block in ((second, 28, 1), (first, 1004, 100)):
        for index in range(count):
            threshold = toe_model.threshold_for_bucket(counter >> 2, (block + index) << 9, bucket)
            assert status(engine.post(counter, index, threshold, payload(block << 16 | index))) == 0
    assert engine.pool_free(2) == 0
    chain = engine.buckets[2 * 512 + second].chain
    assert len(chain) == 24 < engine.chain_limit

    threshold = toe_model.threshold_for_bucket(counter >> 2, 1 << 30, second)
    assert status(engine.post(counter, 1, threshold, payload(5000))) == 2

    # the other slices keep their own pools
    other = counter_id(1, 40)
    for index in range(5):
        assert status(engine.post(other, index, 1000, payload(6000 + index))) == 0

    # Releasing the four ways and the chain head frees that entry and the
    # four that refill the ways.
    low = min(entry[1][2] for entry in chain)
    while engine.values[counter] < low:
        engine.increment(counter)
    assert engine.pool_free(2) == 5
    assert status(engine.post(counter, 2, threshold, payload(5001))) == 0
    assert engine.pool_free(2) == 4


def test_fanout_limit_rejects_with_status_3():
    engine = Engine()
    counter, other = counter_id(0, 9), counter_id(0, 19)
    threshold = 4
    statuses = [status(engine.post(counter, index, threshold, payload(index))) for index in range(7)]
    # The sixth walks the one chain entry, so the seventh is refused for its debt.
    assert statuses == [0, 0, 0, 0, 0, 3, 5]
    other_threshold = same_bucket_threshold(counter, threshold, other)
    assert status(engine.post(other, 9, other_threshold, payload(9))) == 0
    assert status(engine.post(counter, 10, threshold + 1, payload(10))) == 0

    released = []
    for _ in range(threshold):
        released += releases(engine.increment(counter))
    assert [record[4] for record in released] == [payload(index) for index in range(5)]
    assert [record[3] for record in released] == [0, 1, 2, 3, 4]


def test_fanout_is_checked_before_free_ways():
    engine = Engine(fanout_limit=2)
    counter = counter_id(0, 9)
    statuses = [status(engine.post(counter, index, 4, payload(index))) for index in range(3)]
    assert statuses == [0, 0, 3]
    assert engine.bucket_of(counter, 4).count == 2


# WALK DEBT
# A walk of V entries adds 4 (V + 2) messages of debt to its slice, and every
# other message of the slice pays one. The figures below are worked by hand.
def ready_to_walk(engine, counter, threshold, tag=0):
    """Four ways and one chain entry of a key, so that its next POST count-walks the chain."""
    for number in range(5):
        assert status(engine.post(counter, tag + number, threshold, payload(tag + number))) == 0


def same_bits(counter, threshold):
    """A higher threshold of the counter in the same bucket with the same three filter bits."""
    local = counter >> 2
    bucket = toe_model.bucket_index(local, threshold)
    mask = toe_model.filter_mask(local, threshold >> 9)
    candidate = threshold
    while True:
        candidate = toe_model.threshold_for_bucket(local, candidate + 1, bucket)
        if toe_model.filter_mask(local, candidate >> 9) == mask:
            return candidate


def snapshot(engine):
    return (list(engine.values), list(engine.stored),
            [(list(bucket.ways), list(bucket.ranks), list(bucket.chain), bucket.next_rank, bucket.count,
              bucket.filter) for bucket in engine.buckets],
            [list(pool) for pool in engine.pools])


def test_walk_debt_boundary_after_a_post_count_walk():
    engine = Engine()
    counter, other, elsewhere = counter_id(1, 10), counter_id(1, 11), counter_id(2, 10)
    ready_to_walk(engine, counter, 4)
    assert engine.walk_debt == [0, 0, 0, 0]

    # The sixth POST walks one entry and is rejected at the limit: 4 (1 + 2) = 12.
    assert status(engine.post(counter, 5, 4, payload(5))) == 3
    assert engine.walk_debt == [0, 12, 0, 0]
    assert status(engine.post(counter, 6, 4, payload(6))) == 5

    # Ten messages of every kind pay 11 down to 1. Slice 2 pays nothing for it.
    engine.step((INC, elsewhere))
    assert engine.step((READ, counter, 1))[0][0] == "CTR"
    engine.step((toe_model.CTR_READ, counter))
    engine.step((toe_model.CTR_WRITE, other, 5))
    assert not engine.step((INC, other))
    assert engine.step((POST, other, 7, 0, payload(7)))[1][3] == 1
    assert status(engine.step((POST, other, 8, 100, payload(8)))) == 0
    engine.step((READ, elsewhere, 3))
    assert status(engine.post(counter, 9, 4, payload(9))) == 5
    for tag in range(3):
        engine.step((READ, counter, tag))
    assert engine.walk_debt == [0, 1, 0, 0]

    # The POST that pays the last unit is still refused, and the next one walks.
    assert status(engine.post(counter, 10, 4, payload(10))) == 5
    assert engine.walk_debt[1] == 0
    assert status(engine.post(counter, 11, 4, payload(11))) == 3
    assert engine.walk_debt[1] == 12

    # Paid off by twelve READs: the next eligible POST walks at once.
    for tag in range(12):
        engine.step((READ, other, tag))
    assert engine.walk_debt[1] == 0
    assert status(engine.post(counter, 12, 4, payload(12))) == 3

    # Another slice's POST walks while slice 1 owes debt.
    ready_to_walk(engine, elsewhere, 40, tag=20)
    assert status(engine.post(elsewhere, 25, 40, payload(25))) == 3
    assert engine.walk_debt == [0, 12, 12, 0]


def test_walk_debt_after_an_inc_full_walk():
    engine = Engine()
    counter, other, walker = counter_id(3, 100), counter_id(3, 7), counter_id(3, 200)
    ready_to_walk(engine, walker, 2, tag=50)
    bucket = toe_model.bucket_index(counter >> 2, 3)
    for number in range(4):
        engine.post(counter, number, 3, payload(number))
    for number in range(2):
        threshold = toe_model.threshold_for_bucket(other >> 2, 1 + 512 * number, bucket)
        assert status(engine.post(other, 10 + number, threshold, payload(10 + number))) == 0
    mine = toe_model.filter_mask(counter >> 2, 0)
    assert engine.bucket_of(counter, 3).filter & mine != mine
    assert status(engine.post(counter, 4, 3, payload(4))) == 0
    assert len(engine.bucket_of(counter, 3).chain) == 3 and engine.walk_debt[3] == 0

    # The third INC releases the four ways and the chain's last entry in a
    # full walk of three: 4 (3 + 2) = 20.
    released = []
    for _ in range(3):
        released += releases(engine.step((INC, counter)))
    assert [record[4] for record in released] == [payload(number) for number in range(5)]
    assert engine.walk_debt[3] == 20
    assert status(engine.post(walker, 55, 2, payload(55))) == 5

    # An INC walk is never refused, and the walking INC does not pay: 18 + 12.
    assert not engine.step((INC, walker))
    assert engine.walk_debt[3] == 18
    assert len(releases(engine.step((INC, walker)))) == 5
    assert engine.walk_debt[3] == 30


def test_walk_debt_after_a_refill_walk():
    engine = Engine()
    counter, other, walker = counter_id(3, 100), counter_id(3, 7), counter_id(3, 200)
    ready_to_walk(engine, walker, 2, tag=50)
    bucket = toe_model.bucket_index(counter >> 2, 3)
    for number in range(2):
        engine.post(counter, number, 3, payload(number))
    for number in range(5):
        threshold = toe_model.threshold_for_bucket(other >> 2, 1 + 512 * number, bucket)
        assert status(engine.post(other, 10 + number, threshold, payload(10 + number))) == 0
    mine = toe_model.filter_mask(counter >> 2, 0)
    assert engine.bucket_of(counter, 3).filter & mine != mine and engine.walk_debt[3] == 0

    # Two way matches, three chain entries: the walk visits two, 4 (2 + 2) = 16.
    for _ in range(3):
        engine.step((INC, counter))
    assert len(engine.bucket_of(counter, 3).chain) == 1
    assert engine.walk_debt[3] == 16
    assert status(engine.post(walker, 55, 2, payload(55))) == 5
    assert engine.walk_debt[3] == 15


def test_walk_debt_saturates_at_8191():
    engine = Engine()
    counter, walker = counter_id(0, 5), counter_id(0, 6)
    ready_to_walk(engine, walker, 2, tag=50)

    # Four ways and 16 chain entries whose threshold bits all differ, so no POST walks.
    far = 1 << 40
    bucket = toe_model.bucket_index(counter >> 2, far)
    for block in range(20):
        threshold = toe_model.threshold_for_bucket(counter >> 2, far + (block << 9), bucket)
        assert status(engine.post(counter, block, threshold, payload(block))) == 0
    assert len(engine.buckets[bucket].chain) == 16 and engine.walk_debt[0] == 0

    # Each INC into the bucket walks all 16 entries and adds 72, and each
    # write before it pays one: 72 + 71 (i - 1) after the i-th pair.
    probe = toe_model.threshold_for_bucket(counter >> 2, 1 << 20, bucket)
    debts = []
    for _ in range(116):
        engine.step((toe_model.CTR_WRITE, counter, probe - 1))
        assert not engine.step((INC, counter))
        debts.append(engine.walk_debt[0])
    assert debts[:3] == [72, 143, 214]
    assert debts[114] == 8166 and debts[115] == 8191

    # 8,190 messages leave one unit, which the next eligible POST pays.
    for tag in range(8190):
        engine.step((READ, counter, tag & 0xFFFF))
    assert status(engine.post(walker, 60, 2, payload(60))) == 5
    assert status(engine.post(walker, 61, 2, payload(61))) == 3


def test_status_precedence_with_walk_debt():
    engine = Engine(fanout_limit=4, chain_limit=2)
    counter, walker = counter_id(2, 30), counter_id(2, 31)

    # Bucket Y: four ways of S and a chain entry with S's filter bits.
    high = same_bits(counter, 9)
    for number in range(4):
        engine.post(counter, number, 9, payload(number))
    assert status(engine.post(counter, 4, high, payload(4))) == 0

    # Bucket X: two ways each of T and U, and a full chain with their filter bits.
    bucket = toe_model.bucket_index(counter >> 2, 1)
    other = toe_model.threshold_for_bucket(counter >> 2, 512, bucket)
    for number, threshold in enumerate([1, 1, other, other, same_bits(counter, 1), same_bits(counter, other)]):
        assert status(engine.post(counter, 10 + number, threshold, payload(10 + number))) == 0
    assert len(engine.bucket_of(counter, 1).chain) == 2

    # Debt from an INC full walk of one entry: 4 (1 + 2) = 12.
    lone = toe_model.threshold_for_bucket(walker >> 2, 512, toe_model.bucket_index(walker >> 2, 1))
    for number, threshold in enumerate([1, 1, 1, lone, 1]):
        assert status(engine.post(walker, 20 + number, threshold, payload(20 + number))) == 0
    assert len(releases(engine.step((INC, walker)))) == 4
    assert engine.walk_debt[2] == 12

    # n at the limit rejects with status 3 before any walk is judged.
    assert status(engine.post(counter, 30, 9, payload(30))) == 3
    # A needed walk is refused before the full chain is judged.
    assert status(engine.post(counter, 31, 1, payload(31))) == 5
    # No walk is needed (n + L = 2), so the full chain rejects.
    third = toe_model.threshold_for_bucket(counter >> 2, 1024, bucket)
    assert status(engine.post(counter, 32, third, payload(32))) == 2
    # Released at post and stored in a free way, debt or not.
    assert engine.post(counter, 33, 0, payload(33)) == [("REL", engine.sequence - 1, counter, 11, payload(33)),
                                                        ("CPL", engine.sequence - 1, 33, 1)]
    assert status(engine.post(counter, 34, 700, payload(34))) == 0
    assert engine.walk_debt[2] == 7

    # Paid off, the same POST walks both chain entries, finds no key of its
    # own and is rejected for the full chain: 4 (2 + 2) = 16.
    for tag in range(7):
        engine.step((READ, counter, tag))
    assert status(engine.post(counter, 35, 1, payload(35))) == 2
    assert engine.walk_debt[2] == 16


def test_count_walk_that_appends_charges_debt():
    engine = Engine()
    counter = counter_id(0, 40)
    for number in range(4):
        engine.post(counter, number, 5, payload(number))
    assert status(engine.post(counter, 4, same_bits(counter, 5), payload(4))) == 0

    # n + L reaches the limit and the filter holds the key, so the POST walks
    # one entry, finds none of its key and is appended.
    assert status(engine.post(counter, 5, 5, payload(5))) == 0
    assert len(engine.bucket_of(counter, 5).chain) == 2 and engine.walk_debt[0] == 12
    assert status(engine.post(counter, 6, 5, payload(6))) == 5
    assert engine.stamp(counter) == 6


def test_refused_post_changes_nothing():
    engine = Engine(fanout_limit=2)
    counter, other = counter_id(3, 100), counter_id(3, 7)
    bucket = toe_model.bucket_index(counter >> 2, 3)
    thresholds = [toe_model.threshold_for_bucket(other >> 2, 1 + 512 * block, bucket) for block in range(6)]
    for number in range(2):
        engine.post(counter, number, 3, payload(number))
    for number, threshold in enumerate(thresholds):
        assert status(engine.post(other, 10 + number, threshold, payload(10 + number))) == 0
    assert engine.walk_debt[3] == 0
    bits = engine.bucket_of(counter, 3).filter
    mine = toe_model.filter_mask(counter >> 2, 0)
    assert bits & mine != mine

    # A refill walk of two leaves the filter with the bits of the two entries it moved.
    for _ in range(3):
        engine.step((INC, counter))
    chain = engine.bucket_of(counter, 3).chain
    assert [entry[2] for _, entry in chain] == thresholds[4:] and engine.walk_debt[3] == 16
    assert engine.bucket_of(counter, 3).filter == bits != toe_model.chain_filter(chain)

    # Its key is in a way and, by a stale bit, in the filter: n + L = 3 needs a walk.
    before = snapshot(engine)
    sequence = engine.sequence
    assert engine.step((POST, other, 20, thresholds[2], payload(20))) == [("CPL", sequence, 20, 5)]
    assert snapshot(engine) == before
    assert engine.sequence == sequence + 1 and engine.walk_debt[3] == 15


# READ
def test_read_returns_value_at_its_place():
    engine = Engine(seq_start=10)
    for _ in range(3):
        engine.increment(5)
    assert engine.step((READ, 5, 77)) == [("CTR", 13, 77, 5, 3)]
    engine.increment(5)
    assert engine.read(5, 78) == [("CTR", 15, 78, 5, 4)]
    assert engine.read(6, 79) == [("CTR", 16, 79, 6, 0)]


def test_counter_value_wraps_at_2_64():
    engine = Engine()
    engine.values[20] = (1 << 64) - 2
    engine.post(20, 1, (1 << 64) - 1, payload(1))
    assert releases(engine.increment(20)) == [("REL", 1, 20, 0, payload(1))]
    engine.increment(20)
    assert engine.read(20, 2)[0][4] == 0


# STAMPS
def test_stamps_wrap_at_2_16():
    engine = Engine(fanout_limit=5)
    counter = counter_id(1, 1)
    stamps = []
    for _ in range(65536 // 5 + 1):
        value = engine.values[counter]
        for _ in range(5):
            engine.post(counter, 0, value + 1, payload(engine.stored[counter]))
        stamps += [record[3] for record in releases(engine.increment(counter))]
    assert stamps[:3] == [0, 1, 2]
    assert stamps[65534:65539] == [0xFFFE, 0xFFFF, 0, 1, 2]


def test_equal_thresholds_2_15_stamps_apart_leave_in_post_order():
    engine = Engine()
    counter = counter_id(2, 2)

    def advance(count):
        while count:
            size = min(5, count)
            value = engine.values[counter]
            for _ in range(size):
                engine.post(counter, 0, value + 1, 0)
            engine.increment(counter)
            count -= size

    advance(0xC000)
    threshold = engine.values[counter] + 7000
    engine.post(counter, 1, threshold, payload(1))
    advance(32768)
    engine.post(counter, 2, threshold, payload(2))
    released = []
    while engine.values[counter] < threshold:
        released = releases(engine.increment(counter))
    assert [(record[3], record[4]) for record in released] == [(0xC000, payload(1)),
                                                               (0x4001, payload(2))]


# SEQUENCE WRAP
def test_sequence_wrap_orders_by_true_sequence(tmp_path):
    text = "\n".join([
        "CFG seq_start fffffffd",
        "POST 0 1 2 %032x" % 1,          # fffffffd, stored
        "POST 1 2 1 %032x" % 2,          # fffffffe, stored
        "INC 1",                          # ffffffff, releases payload 2
        "INC 0",                          # 00000000
        "INC 0",                          # 00000001, releases payload 1
        "POST 2 3 0 %032x" % 3,          # 00000002, released at once
        "READ 0 4",                      # 00000003
    ]) + "\n"
    code, result, _ = run_text(text, tmp_path)
    assert code == 0
    assert [line for line in result.splitlines() if line.startswith("REL")] == [
        "REL ffffffff 1 0000 %032x" % 2,
        "REL 00000001 0 0000 %032x" % 1,
        "REL 00000002 2 0000 %032x" % 3]
    assert [line for line in result.splitlines() if not line.startswith("REL")] == [
        "CPL fffffffd 1 0", "CPL fffffffe 2 0", "CPL 00000002 3 1",
        "CTR 00000003 4 0 0000000000000002"]
    engine = Engine(seq_start=0xFFFFFFFF)
    engine.increment(0)
    engine.increment(0)
    assert engine.sequence == (1 << 32) + 1


# TEXT FORMATS
@pytest.mark.parametrize("line", [
    "INC 8192", "INC -1", "INC 1_0", "POST 1 2 3", "POST 1 65536 3 %032x" % 0,
    "POST 1 2 3 %030x" % 0, "POST 1 2 1%016x %032x" % (0, 0), "READ 1", "FOO 1", "GAP x",
    "CFG depth 3", "CFG seq_start 100000000"])
def test_bad_traffic_lines_stop_the_model(line, tmp_path):
    code, _, error = run_text("# bad line next\n%s\nINC 1\n" % line, tmp_path)
    assert code == 2 and "line 2" in error


def test_cfg_after_a_message_is_an_error(tmp_path):
    code, _, error = run_text("INC 1\nCFG chain_limit 3\n", tmp_path)
    assert code == 2 and "CFG" in error


def test_comments_blanks_and_gaps_are_skipped(tmp_path):
    code, result, _ = run_text("# head\n\nCFG fanout_limit 1\nGAP 4\nPOST 4 1 1 %032x # x\n"
                               "POST 4 2 1 %032x\nGAP 2\nINC 4\n" % (7, 8), tmp_path)
    assert code == 0
    assert result.splitlines() == ["CPL 00000000 1 0", "CPL 00000001 2 3",
                                   "REL 00000002 4 0000 %032x" % 7]


# CANCEL
CANCEL = toe_model.CANCEL
IDLE_LOCAL = 2047                             # a counter that no test posts to


def pad(engine, slice_index, count):
    """READs of an idle counter of the slice, each one message of its stream."""
    for _ in range(count):
        engine.step((READ, counter_id(slice_index, IDLE_LOCAL), 0))


def place(engine, counter, bucket, number, lowest=1):
    """POST a command of the counter into the bucket, without a periodic step. Returns its threshold."""
    threshold = toe_model.threshold_for_bucket(counter >> 2, max(lowest, engine.values[counter] + 1), bucket)
    assert status(engine.post(counter, number, threshold, payload(number))) == toe_model.PENDING
    return threshold


def release(engine, counter, threshold):
    """The INC that reaches the threshold, after a counter write just below it."""
    engine.counter_write(counter, threshold - 1)
    engine.counts[counter & 3] = 0
    return releases(engine.increment(counter))


def sweep_to(engine, slice_index, bucket, chained=False):
    """Steps until the scrubber stands at the bucket (in its chain phase if asked). These and the
    steps that the tests place by hand are run as hold steps, which act whatever the walk debt."""
    scrubber = engine.scrubbers[slice_index]
    for _ in range(4 * toe_model.BUCKETS):
        if scrubber.bucket == bucket and (scrubber.chained is not None) == chained:
            return
        engine.scrub(slice_index, engine.sequence - 1, True)
    raise AssertionError("scrubber never reached bucket %d" % bucket)


def stored(engine, counter):
    return sum(1 for bucket in engine.buckets
               for entry in [*bucket.ways, *(item[1] for item in bucket.chain)]
               if entry is not None and entry[1] == counter)


def test_cancel_after_post_and_before_three_incs_releases_nothing():
    engine = Engine()
    counter = counter_id(0, 5)
    assert status(engine.step((POST, counter, 1, 3, payload(1)))) == toe_model.PENDING
    assert engine.step((CANCEL, counter, 9)) == [("CXL", 1, 9, 1)]
    for _ in range(3):
        assert not releases(engine.step((INC, counter)))
    assert engine.values[counter] == 3 and engine.stamp(counter) == 1
    assert engine.dead_table(0) == [(counter, 0, 1), None]
    assert engine.live[counter] == 0 and engine.generations[counter] == 1


def test_cancel_after_a_releasing_inc_removes_the_rest():
    engine = Engine()
    counter = counter_id(1, 5)
    engine.step((POST, counter, 1, 1, payload(1)))
    engine.step((POST, counter, 2, 4, payload(2)))
    assert releases(engine.step((INC, counter))) == [("REL", 2, counter, 0, payload(1))]
    assert engine.step((CANCEL, counter, 3)) == [("CXL", 3, 3, 1)]
    for _ in range(3):
        assert not releases(engine.step((INC, counter)))
    assert engine.dead_table(1)[0] == (counter, 0, 1)


def test_cancel_removes_only_pending_commands_of_its_counter():
    engine = Engine(chain_limit=4)
    counter, other = counter_id(2, 9), counter_id(2, 10)
    bucket = 40
    for number in range(6):
        place(engine, counter, bucket, number, lowest=1 + 512 * number)
    place(engine, other, bucket, 6)
    engine.step((POST, counter, 7, 0, payload(7)))                      # released at once
    engine.step((POST, counter, 8, 1 << 50, payload(8)))
    assert engine.step((CANCEL, counter, 1)) == [("CXL", engine.sequence - 1, 1, 7)]
    assert stored(engine, counter) == 7 and engine.stamp(counter) == 7
    assert engine.step((CANCEL, other, 2))[0][3] == 1
    assert sorted(entry for entry in engine.dead_table(2) if entry) == [(counter, 0, 7), (other, 0, 1)]


def test_posts_after_a_cancel_are_live_and_fan_out_counts_live_only():
    engine = Engine(fanout_limit=2, chain_limit=4)
    counter = counter_id(3, 12)
    threshold = 6
    for number in range(2):
        engine.step((POST, counter, number, threshold, payload(number)))
    assert status(engine.step((POST, counter, 2, threshold, payload(2)))) == toe_model.FANOUT
    engine.step((CANCEL, counter, 0))
    assert [status(engine.step((POST, counter, number, threshold, payload(number)))) for number in (4, 5, 6)] \
        == [toe_model.PENDING, toe_model.PENDING, toe_model.FANOUT]
    released = []
    while engine.values[counter] < threshold:
        released += releases(engine.step((INC, counter)))
    assert [record[4] for record in released] == [payload(4), payload(5)]


def test_dead_ways_are_not_free_until_reclaimed():
    engine = Engine(chain_limit=0)
    counter, other = counter_id(0, 20), counter_id(0, 21)
    bucket = 3
    for number in range(4):
        place(engine, counter, bucket, number, lowest=1 + 512 * number)
    engine.cancel(counter, 0)
    threshold = toe_model.threshold_for_bucket(other >> 2, 1, bucket)
    assert status(engine.post(other, 9, threshold, payload(9))) == toe_model.CHAIN_FULL
    sweep_to(engine, 0, bucket)
    engine.scrub(0, 0, True)
    assert status(engine.post(other, 10, threshold, payload(10))) == toe_model.PENDING
    assert engine.bucket_of(other, threshold).ways[0][1] == other


def test_dead_chain_entries_count_for_the_chain_limit_and_pool():
    engine = Engine(chain_limit=2)
    counter, other = counter_id(1, 30), counter_id(1, 31)
    bucket = 7
    for number in range(6):
        place(engine, counter, bucket, number, lowest=1 + 512 * number)
    assert engine.pool_free(1) == 1022
    engine.cancel(counter, 0)
    threshold = toe_model.threshold_for_bucket(other >> 2, 1, bucket)
    assert status(engine.post(other, 9, threshold, payload(9))) == toe_model.CHAIN_FULL
    assert engine.pool_free(1) == 1022


def test_scrub_schedule_counts_every_message_of_the_slice():
    engine = Engine()
    counter, idle = counter_id(2, 50), counter_id(2, 51)
    scrubber = engine.scrubbers[2]
    engine.step((POST, counter, 0, 1 << 40, payload(0)))                # 1
    engine.step((CANCEL, counter, 0))                                    # 2
    for slice_index in (0, 1, 3):
        pad(engine, slice_index, 20)
    engine.step((INC, idle))                                             # 3
    engine.step((READ, idle, 0))                                         # 4
    engine.step((toe_model.CTR_READ, idle))                             # 5
    engine.step((toe_model.CTR_WRITE, idle, 7))                         # 6
    engine.step((POST, idle, 1, 2, payload(1)))                          # 7, released at once
    assert scrubber.steps == 0 and engine.counts[2] == 7
    engine.step((CANCEL, idle, 1))                                       # 8
    assert scrubber.steps == 1 and scrubber.bucket == 1
    pad(engine, 2, 7)
    assert scrubber.steps == 1
    pad(engine, 2, 1)
    assert scrubber.steps == 2 and scrubber.holds == 0


def test_cancel_of_nothing_starts_the_scrubber_for_one_step():
    engine = Engine()
    counter = counter_id(3, 60)
    engine.step((CANCEL, counter, 4))
    assert engine.scrubbing[3] and engine.dead_table(3) == [None, None]
    pad(engine, 3, 7)
    assert engine.scrubbers[3].steps == 1 and engine.scrubbers[3].bucket == 1
    assert not engine.scrubbing[3]
    pad(engine, 3, 40)
    assert engine.scrubbers[3].steps == 1


def test_a_step_runs_after_the_eighth_message_not_before():
    engine = Engine()
    counter = counter_id(0, 70)
    bucket = 0
    place(engine, counter, bucket, 0)
    engine.counts[0] = 0
    engine.step((CANCEL, counter, 0))
    pad(engine, 0, 6)
    assert engine.dead_table(0)[0] == (counter, 0, 1)
    pad(engine, 0, 1)
    assert engine.dead_table(0) == [None, None] and engine.scrubbers[0].reclaims == 1


def fill_table(engine, slice_index, buckets):
    counters = [counter_id(slice_index, 100 + index) for index in range(len(buckets))]
    for number, (counter, bucket) in enumerate(zip(counters, buckets)):
        place(engine, counter, bucket, number)
        engine.cancel(counter, number)
    return counters


def test_cancel_without_a_free_table_entry_holds_until_one_is_freed():
    engine = Engine()
    counters = fill_table(engine, 1, [30, 20])
    assert None not in engine.dead_table(1)
    scrubber = engine.scrubbers[1]
    start = scrubber.bucket
    late = counter_id(1, 200)
    place(engine, late, 60, 9)

    # Hold steps act whatever the walk debt, and the CANCEL pays one message of it.
    engine.walk_debt[1] = 500
    records = engine.step((CANCEL, late, 5))
    assert records == [("CXL", engine.sequence - 1, 5, 1)]
    assert scrubber.holds == 20 - start + 1 == scrubber.longest_hold
    assert engine.dead_table(1) == [(counters[0], 0, 1), (late, 0, 1)]
    assert engine.walk_debt[1] == 499


def test_cancel_of_a_counter_in_the_table_holds_whatever_it_removes():
    engine = Engine()
    counter = counter_id(2, 80)
    place(engine, counter, 9, 0)
    engine.cancel(counter, 0)
    scrubber = engine.scrubbers[2]
    assert engine.step((CANCEL, counter, 1)) == [("CXL", 2, 1, 0)]
    assert scrubber.holds == 10 and engine.dead_table(2) == [None, None]
    assert engine.generations[counter] == 1

    # Another counter with a free entry and nothing in the table waits for nothing.
    engine.step((CANCEL, counter_id(2, 81), 2))
    assert scrubber.holds == 10


def test_hold_steps_do_not_count_as_messages():
    engine = Engine()
    counters = fill_table(engine, 3, [5, 6])
    engine.counts[3] = 0
    late = counter_id(3, 300)
    place(engine, late, 9, 0)
    engine.step((CANCEL, late, 0))
    assert engine.scrubbers[3].holds > 0 and engine.counts[3] == 1 and engine.scrubbers[3].steps == 0
    pad(engine, 3, 7)
    assert engine.scrubbers[3].steps == 1
    assert counters


def test_periodic_steps_are_skipped_while_a_count_walk_debt_is_owed():
    engine = Engine()
    counter = counter_id(0, 75)
    place(engine, counter, 0, 0)
    engine.cancel(counter, 0)
    scrubber = engine.scrubbers[0]
    engine.counts[0] = 0
    engine.walk_debt[0] = engine.count_debt[0] = 9
    pad(engine, 0, 8)
    assert (scrubber.steps, scrubber.skipped, engine.count_debt[0]) == (1, 1, 1)
    assert engine.dead_table(0) == [(counter, 0, 1), None] and scrubber.bucket == 0

    # The debt is judged after the message that the step follows.
    engine.walk_debt[0] = engine.count_debt[0] = 8
    pad(engine, 0, 8)
    assert (scrubber.steps, scrubber.skipped, engine.count_debt[0]) == (2, 1, 0)
    assert engine.dead_table(0) == [None, None] and not engine.scrubbing[0]


def test_a_skipped_step_leaves_the_scrubber_active():
    engine = Engine()
    counter = counter_id(2, 76)
    engine.step((CANCEL, counter, 0))
    engine.walk_debt[2] = engine.count_debt[2] = 20
    pad(engine, 2, 7)
    assert engine.scrubbers[2].skipped == 1 and engine.scrubbing[2] and engine.scrubbers[2].bucket == 0
    pad(engine, 2, 8)
    assert engine.scrubbers[2].skipped == 2 and engine.scrubbing[2]
    pad(engine, 2, 8)
    assert engine.scrubbers[2].skipped == 2 and not engine.scrubbing[2] and engine.scrubbers[2].bucket == 1


def test_row_steps_reclaim_the_lowest_dead_way_and_refill_it():
    engine = Engine(chain_limit=4)
    counter, other = counter_id(0, 90), counter_id(0, 91)
    bucket = 2
    owners = [other, counter, other, counter, counter, other, counter]
    thresholds = [place(engine, owner, bucket, number, lowest=1 + 512 * number)
                  for number, owner in enumerate(owners)]
    bucket_row = engine.buckets[bucket]
    engine.cancel(counter, 0)
    sweep_to(engine, 0, bucket)
    seen = []
    for _ in range(5):
        engine.scrub(0, 0, True)
        seen.append([None if entry is None else entry[0] for entry in bucket_row.ways])
    # ways 1 and 3 are dead, the chain holds counter, other, counter
    assert seen == [[0, 4, 2, 3], [0, 5, 2, 3], [0, 5, 2, 6], [0, 5, 2, None], [0, 5, 2, None]]
    assert engine.scrubbers[0].reclaims == 4 and engine.dead_table(0) == [None, None]
    assert engine.scrubbers[0].bucket == bucket + 1 and not engine.scrubbing[0]
    assert engine.pool_free(0) == 1024 and thresholds


def test_chain_steps_visit_each_entry_once_and_reclaim_the_dead():
    engine = Engine(chain_limit=8)
    counter, other = counter_id(1, 92), counter_id(1, 93)
    bucket = 4
    owners = [other] * 4 + [other, counter, other, counter]
    for number, owner in enumerate(owners):
        place(engine, owner, bucket, number, lowest=1 + 512 * number)
    engine.cancel(counter, 0)
    sweep_to(engine, 1, bucket)
    scrubber = engine.scrubbers[1]
    engine.scrub(1, 0, True)
    assert scrubber.chained is not None and (scrubber.cursor, scrubber.left) == (0, 4)
    chain = engine.buckets[512 + bucket].chain
    progress = []
    for _ in range(4):
        engine.scrub(1, 0, True)
        progress.append(([item[1][0] for item in chain], scrubber.cursor, scrubber.left))
    assert progress == [([4, 5, 6, 7], 1, 3), ([4, 6, 7], 1, 2), ([4, 6, 7], 2, 1), ([4, 6], 2, 0)]
    assert scrubber.chained is None and scrubber.bucket == bucket + 1
    assert engine.buckets[512 + bucket].filter                  # a chain step leaves the filter as it was


def chain_phase(engine, slice_index, bucket, owners, dead):
    """Commands of the owners in the bucket (four ways, then the chain), the
    dead counter cancelled, and the scrubber at the start of the chain phase.
    Returns the thresholds."""
    thresholds = [place(engine, owner, bucket, number, lowest=1 + 512 * number)
                  for number, owner in enumerate(owners)]
    engine.cancel(dead, 0)
    sweep_to(engine, slice_index, bucket, chained=True)
    return thresholds


def chain_of(engine, slice_index, bucket):
    return [item[1][0] for item in engine.buckets[slice_index * 512 + bucket].chain]


def test_walk_that_releases_the_cursor_moves_it_to_the_successor():
    engine = Engine(chain_limit=8)
    dead = counter_id(2, 94)
    live = [counter_id(2, 95 + index) for index in range(7)]
    thresholds = chain_phase(engine, 2, 5, live[:4] + [live[4], dead, live[5], dead, live[6]], dead)
    scrubber = engine.scrubbers[2]
    engine.scrub(2, 0, True)
    engine.scrub(2, 0, True)
    assert chain_of(engine, 2, 5) == [4, 6, 7, 8] and (scrubber.cursor, scrubber.left) == (1, 3)
    assert release(engine, live[5], thresholds[6]) == [("REL", engine.sequence - 1, live[5], 0, payload(6))]
    assert (scrubber.cursor, scrubber.left, scrubber.revisit) == (1, 2, False)
    engine.scrub(2, 0, True)
    assert chain_of(engine, 2, 5) == [4, 8] and scrubber.chained is not None
    engine.scrub(2, 0, True)
    assert scrubber.chained is None and scrubber.bucket == 6 and engine.dead_table(2) == [None, None]


def test_walk_that_moves_an_unvisited_entry_into_a_way_sets_revisit():
    engine = Engine(chain_limit=8)
    dead = counter_id(3, 110)
    live = [counter_id(3, 111 + index) for index in range(5)]
    thresholds = chain_phase(engine, 3, 6, live[:4] + [dead, live[4], dead], dead)
    scrubber = engine.scrubbers[3]
    assert (scrubber.cursor, scrubber.left) == (0, 3)

    # way 1 is released and the dead chain head, not yet visited, moves into it
    assert len(release(engine, live[1], thresholds[1])) == 1
    assert engine.buckets[3 * 512 + 6].ways[1][0] == 4
    assert (scrubber.cursor, scrubber.left, scrubber.revisit) == (0, 2, True)
    engine.scrub(3, 0, True)
    engine.scrub(3, 0, True)
    assert scrubber.chained is None and scrubber.bucket == 6 and not scrubber.revisit

    # the row phase of the same bucket finds the moved entry and refills its way
    engine.scrub(3, 0, True)
    assert scrubber.reclaims == 2 and engine.dead_table(3) == [None, None]
    assert engine.buckets[3 * 512 + 6].ways[1][0] == 5 and chain_of(engine, 3, 6) == []


def test_walk_that_removes_the_last_kept_entry_keeps_the_cursor_on_its_entry():
    engine = Engine(chain_limit=8)
    dead = counter_id(0, 120)
    live = [counter_id(0, 121 + index) for index in range(6)]
    thresholds = chain_phase(engine, 0, 8, live[:4] + [live[4], live[5], dead, dead], dead)
    scrubber = engine.scrubbers[0]
    engine.scrub(0, 0, True)
    engine.scrub(0, 0, True)
    assert (scrubber.cursor, scrubber.left) == (2, 2)
    release(engine, live[5], thresholds[5])
    assert (scrubber.cursor, scrubber.left) == (1, 2)
    engine.scrub(0, 0, True)
    assert chain_of(engine, 0, 8) == [4, 7] and (scrubber.cursor, scrubber.left) == (1, 1)
    engine.scrub(0, 0, True)
    assert chain_of(engine, 0, 8) == [4] and scrubber.chained is None
    assert engine.dead_table(0) == [None, None]


def test_entries_appended_in_the_chain_phase_are_not_visited():
    engine = Engine(chain_limit=8)
    dead = counter_id(1, 130)
    live = [counter_id(1, 131 + index) for index in range(4)]
    chain_phase(engine, 1, 10, live + [dead], dead)
    scrubber = engine.scrubbers[1]
    late = counter_id(1, 140)
    place(engine, late, 10, 9)
    engine.cancel(late, 0)
    assert (scrubber.cursor, scrubber.left) == (0, 1)
    engine.scrub(1, 0, True)
    assert scrubber.chained is None and scrubber.bucket == 11
    assert engine.dead_table(1) == [None, (late, 0, 1)]
    assert chain_of(engine, 1, 10) == [6]


def test_scrub_steps_charge_walk_debt():
    engine = Engine(chain_limit=8)
    counter, other = counter_id(2, 150), counter_id(2, 151)
    owners = [counter, other, other, other, other]
    for number, owner in enumerate(owners):
        place(engine, owner, 12, number, lowest=1 + 512 * number)
    engine.cancel(counter, 0)
    sweep_to(engine, 2, 12)
    assert engine.walk_debt[2] == 0
    engine.scrub(2, 0, True)                                            # reclaim with a refill
    assert engine.walk_debt[2] == 8
    engine.scrub(2, 0, True)                                            # nothing dead: next bucket
    assert engine.walk_debt[2] == 8
    engine.walk_debt[2] = 8190
    engine.scrub(2, 0, True)
    assert engine.walk_debt[2] == 8190

    # chain steps, the one with no entry left included
    for number in range(5):
        place(engine, other, 13, 10 + number, lowest=1 + 512 * number)
    engine.walk_debt[2] = 100
    scrubber = engine.scrubbers[2]
    scrubber.bucket = 13
    engine.scrub(2, 0, True)
    assert scrubber.chained is not None and scrubber.left == 1 and engine.walk_debt[2] == 100
    engine.scrub(2, 0, True)
    assert engine.walk_debt[2] == 104
    scrubber.chained, scrubber.bucket, scrubber.left = engine.buckets[2 * 512 + 13], 13, 0
    engine.walk_debt[2] = 8190
    engine.scrub(2, 0, True)
    assert engine.walk_debt[2] == 8191 and scrubber.chained is None


def test_a_count_walk_is_refused_after_a_refilling_row_step():
    engine = Engine(fanout_limit=3, chain_limit=8)
    counter, other = counter_id(3, 160), counter_id(3, 161)
    bucket = 14
    threshold = place(engine, other, bucket, 0)
    for number in range(1, 4):
        place(engine, counter, bucket, number, lowest=1 + 512 * number)
    engine.post(other, 4, threshold, payload(4))
    place(engine, other, bucket, 5, lowest=1 + 512 * 5)
    engine.cancel(counter, 0)
    sweep_to(engine, 3, bucket)
    engine.scrub(3, 0, True)
    assert engine.walk_debt[3] == 8 and engine.buckets[3 * 512 + bucket].ways[1][0] == 4

    # Two ways and a chain of one reach the limit of three, so the POST needs a count walk.
    assert status(engine.post(other, 6, threshold, payload(6))) == toe_model.WALK_LIMIT
    engine.walk_debt[3] = 0
    assert status(engine.post(other, 7, threshold, payload(7))) == toe_model.PENDING


def test_reclaim_values_count_down_per_cancel():
    engine = Engine(chain_limit=8)
    first, second = counter_id(0, 170), counter_id(0, 171)
    for number, owner in enumerate([first, second, first, second, first, second]):
        place(engine, owner, 16, number, lowest=1 + 512 * number)
    engine.cancel(first, 0)
    engine.cancel(second, 1)
    left = []
    engine.reclaim_event = lambda slice_index, entry, chained, count, sequence: left.append(
        (entry[1], chained, count))
    sweep_to(engine, 0, 16)
    for _ in range(10):
        engine.scrub(0, 0, True)
    # ways first, second, first, second, then the chain first, second
    assert left == [(first, 0, 2), (first, 0, 1), (second, 0, 2), (second, 0, 1), (first, 0, 0), (second, 0, 0)]


def test_gaps_in_a_stream_change_nothing(tmp_path):
    import traffic

    # Design review C4: the chain is at its limit of one with a dead entry.
    # Reclaim in idle cycles would let the POST in.
    ways = [counter_id(0, 200 + index) for index in range(4)]
    dead, late = counter_id(0, 210), counter_id(0, 211)
    lines = ["CFG chain_limit 1"]
    for number, owner in enumerate(ways + [dead]):
        lines.append("POST %d %d %x %032x" % (owner, number, toe_model.threshold_for_bucket(owner >> 2, 1, 0),
                                              payload(number)))
    lines.append("CANCEL %d 7" % dead)
    lines += ["GAP 5000"] * 4
    lines.append("POST %d 9 %x %032x" % (late, toe_model.threshold_for_bucket(late >> 2, 1, 0), payload(9)))
    with_gaps = "".join(line + "\n" for line in lines)
    without = "".join(line + "\n" for line in lines if not line.startswith("GAP"))
    assert run_text(with_gaps, tmp_path)[1] == run_text(without, tmp_path)[1]
    assert run_text(with_gaps, tmp_path)[1].splitlines()[-2:] == ["CXL 00000005 7 1", "CPL 00000006 9 2"]

    settings, messages = traffic_messages("cancel", 5, 6000)
    assert any(message[0] == CANCEL for message in messages)
    text = "".join(line + "\n" for line in subprocess.run(
        [sys.executable, traffic.__file__, "--profile", "cancel", "--seed", "5", "--messages", "6000", "--stream"],
        capture_output=True, text=True, check=True, timeout=300).stdout.splitlines())
    bare = "".join(line + "\n" for line in text.splitlines() if not line.startswith("GAP"))
    spaced = "".join(line + "\n" + ("GAP 37\n" if index % 3 == 0 else "") for index, line in enumerate(bare.splitlines()))
    results = [run_text(version, tmp_path) for version in (text, bare, spaced)]
    assert all(code == 0 for code, _, _ in results)
    assert results[0][1] == results[1][1] == results[2][1] and "CXL" in results[0][1]


@pytest.mark.parametrize("line", ["CANCEL 5", "CANCEL 8192 1", "CANCEL 5 65536", "CANCEL 5 1 2", "CANCEL x 1"])
def test_bad_cancel_lines_are_rejected(line):
    with pytest.raises(toe_model.FormatError):
        toe_model.parse_traffic_line(line.encode())


def test_cancelled_reply_is_printed_and_compared(tmp_path):
    assert toe_model.format_record(("CXL", 1 << 32 | 5, 7, 3072)) == "CXL 00000005 7 3072"
    expected = write(tmp_path, "e.out", EXPECTED + ["CXL 00000007 7 2"])
    assert compare.main([expected, write(tmp_path, "a.out", EXPECTED + ["CXL 00000007 7 2"])]) == 0
    assert compare.main([expected, write(tmp_path, "b.out", EXPECTED + ["CXL 00000007 7 3"])]) == 1
    assert compare.main([expected, write(tmp_path, "c.out", EXPECTED + ["CXL 00000007 7 3073"])]) == 2


# COUNT-WALK DEBT AND THE SCRUB STEPS
# The commands below are placed with post(), which counts no message, so the
# slice's count starts at the first step() and the figures are worked by hand.
def skip_setup(slice_index):
    """Eight dead-to-be ways of X in buckets 0 and 1, a key of W whose next POST count-walks one entry and
    a key of V whose INC to 20 walks one entry in full, each walk leaving 4 (1 + 2) = 12 of debt."""
    engine = Engine()
    dead, walker, inc = (counter_id(slice_index, local) for local in (40, 41, 42))
    for bucket in (0, 1):
        for number in range(4):
            place(engine, dead, bucket, number, lowest=1 + 512 * number)
    ready_to_walk(engine, walker, 300, tag=10)
    ready_to_walk(engine, inc, 20, tag=20)
    return engine, dead, walker, inc


def test_count_walk_debt_skips_periodic_steps_until_paid():
    engine, dead, walker, _ = skip_setup(1)
    scrubber = engine.scrubbers[1]
    assert engine.step((CANCEL, dead, 0))[0][3] == 8                    # 1
    pad(engine, 1, 6)

    # A count walk as the 8th message: Dc = 12, and the step right behind it is skipped.
    assert status(engine.step((POST, walker, 30, 300, payload(30)))) == toe_model.FANOUT
    assert (scrubber.steps, scrubber.skipped, scrubber.reclaims) == (1, 1, 0)
    pad(engine, 1, 8)                                                   # 16, Dc = 4
    assert (scrubber.steps, scrubber.skipped, scrubber.reclaims) == (2, 2, 0)
    pad(engine, 1, 8)                                                   # 24, Dc = 0 from 20
    assert (scrubber.steps, scrubber.skipped, scrubber.reclaims) == (3, 2, 1)

    # A walk at 29 leaves Dc = 9 after 32 and 1 after 40, so both steps are skipped, and 48 acts.
    pad(engine, 1, 4)
    assert status(engine.step((POST, walker, 31, 300, payload(31)))) == toe_model.FANOUT
    pad(engine, 1, 11)
    assert (scrubber.steps, scrubber.skipped, scrubber.reclaims) == (5, 4, 1)
    pad(engine, 1, 8)
    assert (scrubber.steps, scrubber.skipped, scrubber.reclaims) == (6, 4, 2)
    assert engine.dead_table(1) == [(dead, 0, 6), None] and engine.scrubbing[1]


def test_an_inc_walk_pays_the_count_walk_debt_and_keeps_the_skip():
    engine, dead, walker, inc = skip_setup(2)
    scrubber = engine.scrubbers[2]
    engine.step((CANCEL, dead, 0))                                      # 1
    pad(engine, 2, 10)                                                  # the step after 8 reclaims
    assert status(engine.step((POST, walker, 30, 300, payload(30)))) == toe_model.FANOUT   # 12, Dc = 12
    engine.step((toe_model.CTR_WRITE, inc, 19))                         # 13
    assert len(releases(engine.step((INC, inc)))) == 5                  # 14, Dc = 10
    assert engine.walk_debt[2] == 11 + 12

    # The full walk neither clears Dc nor adds to it, so the step after 16 (Dc = 8) is skipped.
    pad(engine, 2, 2)
    assert (scrubber.steps, scrubber.skipped, scrubber.reclaims) == (2, 1, 1)

    # The INC paid one unit of it, so Dc is 0 after 24 and the step acts under the INC's debt.
    pad(engine, 2, 8)
    assert (scrubber.steps, scrubber.skipped, scrubber.reclaims) == (3, 1, 2)
    assert engine.walk_debt[2] == 13


def test_hold_steps_act_under_a_count_walks_debt_and_do_not_lengthen_it():
    engine = Engine()
    owner, dead, other, walker = (counter_id(3, local) for local in (50, 51, 52, 53))
    for number in range(4):
        place(engine, owner, 0, number, lowest=1 + 512 * number)
    for number in range(2):
        place(engine, dead, 0, 4 + number, lowest=1 + 512 * number)
    for number in range(4):
        place(engine, other, 1, 6 + number, lowest=1 + 512 * number)
    ready_to_walk(engine, walker, 300, tag=10)
    scrubber = engine.scrubbers[3]
    assert engine.step((CANCEL, dead, 0))[0][3] == 2                    # 1
    assert engine.step((CANCEL, other, 1))[0][3] == 4                   # 2
    pad(engine, 3, 1)
    assert status(engine.step((POST, walker, 30, 300, payload(30)))) == toe_model.FANOUT   # 4, Dc = D = 12

    # X is still in the table: three hold steps (the chain phase and X's two entries, +4 each) come
    # first, then the CANCEL pays one, D = 12 + 8 - 1 and Dc = 11.
    assert engine.step((CANCEL, dead, 2)) == [("CXL", engine.sequence - 1, 2, 0)]       # 5
    assert (scrubber.holds, scrubber.reclaims) == (3, 2) and engine.walk_debt[3] == 19
    pad(engine, 3, 3)                                                   # 8, Dc = 8
    assert (scrubber.steps, scrubber.skipped, scrubber.reclaims) == (1, 1, 2)

    # Dc is 0 after 16 while D is 8, and the step reclaims Y's first way.
    pad(engine, 3, 8)
    assert (scrubber.steps, scrubber.skipped, scrubber.reclaims) == (2, 1, 3)
    assert engine.walk_debt[3] == 8 and engine.dead_table(3) == [None, (other, 0, 3)]


# CROSS-CHECK
def key_bits(counter, threshold):
    """The chain filter bits of a key as a set, from the slice pipeline's formulas."""
    c = [(counter >> (2 + index)) & 1 for index in range(11)]
    local = counter >> 2
    a = 8 * (c[3] ^ c[10]) + 4 * (c[2] ^ c[10] ^ c[9]) + 2 * (c[1] ^ c[9] ^ c[8]) + (c[0] ^ c[8])
    b = 8 * (c[7] ^ c[9]) + 4 * (c[6] ^ c[8] ^ c[10]) + 2 * (c[5] ^ c[10] ^ c[9]) + (c[4] ^ c[8])
    word = (threshold >> 9) << 11 | local
    k = 0
    for _ in range(17):
        k ^= word & 15
        word >>= 4
    return {a, b, 16 + k}


class ListEngine:
    """The storage policy over one list per bucket in post order: the first
    four are the ways, the rest the chain. The chain key filter and the walk
    debt are kept here as the rule states them, apart from the model's code."""

    def __init__(self, seq_start=0, fanout_limit=toe_model.FANOUT_LIMIT_DEFAULT,
                 chain_limit=toe_model.CHAIN_LIMIT_DEFAULT):
        self.sequence = seq_start
        self.fanout_limit = fanout_limit
        self.chain_limit = chain_limit
        self.values = {}
        self.stamps = {}
        self.buckets = {}
        self.filters = {}
        self.chained = [0, 0, 0, 0]
        self.debt = [0, 0, 0, 0]

    def bucket(self, counter, threshold):
        key = (counter & 3, toe_model.bucket_index(counter >> 2, threshold))
        return key, self.buckets.setdefault(key, [])

    def settle(self, slice_index, visited):
        """Debt after a message: a walk of `visited` entries adds 4 (V + 2), any other message pays one."""
        if visited is None:
            self.debt[slice_index] = max(0, self.debt[slice_index] - 1)
        else:
            self.debt[slice_index] = min(8191, self.debt[slice_index] + 4 * (visited + 2))

    def step(self, message):
        records, visited = self.apply(message)
        self.settle(message[1] & 3, visited)
        return records

    def apply(self, message):
        sequence = self.sequence
        self.sequence += 1
        counter = message[1]
        value = self.values.get(counter, 0)
        stamp = self.stamps.get(counter, 0)
        if message[0] == READ:
            return [("CTR", sequence, message[2], counter, value)], None
        if message[0] == toe_model.CTR_READ:
            return [("REG", sequence, counter, value)], None
        if message[0] == toe_model.CTR_WRITE:
            self.values[counter] = message[2] % (1 << 64)
            return [("REG", sequence, counter, self.values[counter])], None

        if message[0] == INC:
            value = (value + 1) % (1 << 64)
            self.values[counter] = value
            name, entries = self.bucket(counter, value)
            length = max(0, len(entries) - 4)
            in_ways = sum(1 for entry in entries[:4] if entry[1:3] == (counter, value))
            hit = length > 0 and key_bits(counter, value) <= self.filters.get(name, set())
            hits = [entry for entry in entries if entry[1:3] == (counter, value)]
            entries[:] = [entry for entry in entries if entry[1:3] != (counter, value)]
            self.chained[counter & 3] -= length - max(0, len(entries) - 4)
            records = [("REL", sequence, counter, entry[3], entry[4]) for entry in hits]

            # A full walk on a filter hit, else a refill walk that moves chain
            # entries into the freed ways and stops when they are full.
            if hit:
                self.filters[name] = set().union(*(key_bits(*entry[1:3]) for entry in entries[4:]))
                return records, length
            if length and in_ways:
                if in_ways >= length:
                    self.filters[name] = set()
                return records, min(in_ways, length)
            return records, None

        _, counter, tag, threshold, data = message
        if threshold <= value:
            return [("REL", sequence, counter, stamp % 65536, data), ("CPL", sequence, tag, 1)], None
        name, entries = self.bucket(counter, threshold)
        length = max(0, len(entries) - 4)
        in_ways = sum(1 for entry in entries[:4] if entry[1:3] == (counter, threshold))
        total = sum(1 for entry in entries if entry[1:3] == (counter, threshold))
        if in_ways >= self.fanout_limit:
            return [("CPL", sequence, tag, 3)], None
        visited = None
        if len(entries) >= 4:
            bits = key_bits(counter, threshold)
            if length and bits <= self.filters.get(name, set()) and in_ways + length >= self.fanout_limit:
                if self.debt[counter & 3]:
                    return [("CPL", sequence, tag, 5)], None
                visited = length
                self.filters[name] = set().union(*(key_bits(*entry[1:3]) for entry in entries[4:]))
                if total >= self.fanout_limit:
                    return [("CPL", sequence, tag, 3)], visited
            if length >= self.chain_limit or self.chained[counter & 3] >= 1024:
                return [("CPL", sequence, tag, 2)], visited
            self.chained[counter & 3] += 1
            self.filters[name] = self.filters.get(name, set()) | bits
        entries.append((sequence, counter, threshold, stamp % 65536, data))
        self.stamps[counter] = stamp + 1
        return [("CPL", sequence, tag, 0)], visited


def traffic_messages(profile, seed, count, **limits):
    import traffic
    arguments = ["--profile", profile, "--seed", str(seed), "--messages", str(count), "--stream"]
    for name, value in limits.items():
        arguments += ["--%s" % name.replace("_", "-"), str(value)]
    parser_lines = subprocess.run([sys.executable, traffic.__file__] + arguments, capture_output=True,
                                  check=True, timeout=300).stdout.splitlines()
    settings = {}
    messages = []
    for line in parser_lines:
        message = toe_model.parse_traffic_line(line)
        if message is None or message[0] == "GAP":
            continue
        if message[0] == "CFG":
            settings[message[1]] = message[2]
        else:
            messages.append(message)
    return settings, messages


@pytest.mark.parametrize("profile, limits, refusals", [
    ("mixed", {}, True), ("overflow", {}, True), ("overflow", {"chain_limit": 3, "fanout_limit": 2}, False),
    ("equal", {"fanout_limit": 14}, False), ("backtoback", {}, False), ("fanout", {}, True),
    ("fanout", {"fanout_limit": 9}, True), ("hot", {"chain_limit": 1}, False), ("access", {}, False),
    ("fullload", {"pool_occupancy": 256}, False)])
def test_engine_matches_list_engine(profile, limits, refusals):
    settings, messages = traffic_messages(profile, 11, 30000, **limits)
    engine = Engine(**settings)
    oracle = ListEngine(**settings)
    statuses = set()
    for index, message in enumerate(messages):
        records = oracle.step(message)
        assert list(engine.step(message)) == records, (index, message)
        assert engine.walk_debt == oracle.debt, (index, message)
        statuses.update(record[3] for record in records if record[0] == "CPL")
    assert toe_model.WALK_LIMIT in statuses or not refusals


@pytest.mark.parametrize("profile", ["mixed", "fullload"])
def test_command_line_matches_step(profile, tmp_path):
    settings, messages = traffic_messages(profile, 7, 20000)
    engine = Engine(**settings)
    expected = "".join(toe_model.format_record(record) + "\n"
                       for message in messages for record in engine.step(message))
    traffic = tmp_path / "in.trf"
    subprocess.run([sys.executable, os.path.join(HERE, "traffic.py"), "--profile", profile, "--seed", "7",
                    "--messages", "20000", "-o", str(traffic)], check=True, timeout=300)
    subprocess.run([sys.executable, os.path.join(HERE, "toe_model.py"), str(traffic), "-o",
                    str(tmp_path / "out.out")], check=True, timeout=300)
    assert (tmp_path / "out.out").read_text() == expected and expected


# GENERATOR
def generate(tmp_path, name, *arguments):
    path = tmp_path / name
    subprocess.run([sys.executable, os.path.join(HERE, "traffic.py"), *arguments, "-o", str(path)],
                   check=True, timeout=300)
    return path.read_text()


@pytest.mark.parametrize("profile", ["uniform", "hot", "backtoback", "equal", "immediate",
                                     "fanout", "overflow", "reads", "seqwrap", "fullload", "mixed",
                                     "access", "cancel"])
def test_generator_is_deterministic_and_well_formed(profile, tmp_path):
    common = ["--profile", profile, "--messages", "3000"]
    first = generate(tmp_path, "a.trf", *common, "--seed", "4")
    again = generate(tmp_path, "b.trf", *common, "--seed", "4")
    other = generate(tmp_path, "c.trf", *common, "--seed", "5")
    assert first.splitlines()[1:] == again.splitlines()[1:]
    assert first.splitlines()[1:] != other.splitlines()[1:]
    assert first.startswith("# python3 ref/traffic.py --profile %s" % profile)

    messages = 0
    payloads = set()
    for line in first.encode().splitlines():
        message = toe_model.parse_traffic_line(line)
        if message is None or message[0] in ("GAP", "CFG"):
            continue
        messages += 1
        if message[0] == POST:
            assert message[4] not in payloads
            payloads.add(message[4])
            assert 0 <= message[2] <= 0xFFFF
    assert messages == 3000 and payloads


CASES = os.path.join(os.path.dirname(HERE), "tests", "cases")
COMMITTED = sorted(name for name in os.listdir(CASES) if name.startswith("ref_")) if os.path.isdir(CASES) else []


def test_every_profile_has_a_committed_case():
    import traffic
    profiles = set()
    for name in COMMITTED:
        command = open(os.path.join(CASES, name)).readline().split()
        profiles.add(command[command.index("--profile") + 1])
    assert set(traffic.PROFILES) - {"stampwrap"} <= profiles


@pytest.mark.parametrize("name", COMMITTED)
def test_committed_case_matches_its_command(name, tmp_path):
    text = open(os.path.join(CASES, name)).read()
    command = text.splitlines()[0].split()
    assert command[:3] == ["#", "python3", "ref/traffic.py"]
    arguments = command[3:]
    arguments[arguments.index("-o") + 1] = str(tmp_path / name)
    subprocess.run([sys.executable, os.path.join(HERE, "traffic.py"), *arguments], check=True, timeout=300)
    assert (tmp_path / name).read_text().splitlines()[1:] == text.splitlines()[1:]
    assert len(text) < 200_000


def test_cancel_profile_mix():
    settings, messages = traffic_messages("cancel", 3, 20000)
    engine = Engine(**settings)
    increments = [message[1] for message in messages if message[0] == INC]
    hot = max(set(increments), key=increments.count)
    assert 0.4 < increments.count(hot) / len(increments) < 0.6
    removed = []
    held = 0
    for index, message in enumerate(messages):
        records = engine.step(message)
        if message[0] == CANCEL:
            removed.append(records[0][3])
            held += engine.scrubbers[message[1] & 3].longest_hold > 0
    assert len(removed) > 50 and sum(1 for count in removed if count) > 0.7 * len(removed)
    assert held and sum(scrubber.holds for scrubber in engine.scrubbers)

    # hot-counter CANCELs with the counter's messages right before and after
    for index, message in enumerate(messages[1:-1], 1):
        if message[:2] == (CANCEL, hot) and messages[index - 1][1] == hot and messages[index + 1][1] == hot:
            break
    else:
        raise AssertionError("no CANCEL of the hot counter between its own messages")


@pytest.mark.parametrize("profile", ["uniform", "overflow", "fullload"])
def test_cancel_interval_only_adds_cancels(profile, tmp_path):
    plain = generate(tmp_path, "a.trf", "--profile", profile, "--seed", "2", "--messages", "4000")
    mixed = generate(tmp_path, "b.trf", "--profile", profile, "--seed", "2", "--messages", "4000",
                     "--cancel-interval", "40")
    cancels = [line for line in mixed.splitlines() if line.startswith("CANCEL")]
    kept = [line for line in mixed.splitlines()[1:] if not line.startswith("CANCEL")]
    assert 50 < len(cancels) < 200
    assert kept == plain.splitlines()[1:len(kept) + 1]
    settings, messages = traffic_messages(profile, 2, 4000, cancel_interval=40)
    engine = Engine(**settings)
    removing = 0
    for message in messages:
        records = engine.step(message)
        removing += message[0] == CANCEL and records[0][3] > 0
    assert removing > len(cancels) / 3


def test_overflow_profile_exhausts_the_pool():
    settings, messages = traffic_messages("overflow", 1, 6000)
    engine = Engine(**settings)
    lowest = 1024
    statuses = set()
    for message in messages:
        for record in engine.step(message):
            if record[0] == "CPL":
                statuses.add(record[3])
        lowest = min(lowest, min(engine.pool_free(index) for index in range(4)))
    assert lowest == 0 and 2 in statuses


def test_fanout_profile_hits_the_limit_and_one_past():
    settings, messages = traffic_messages("fanout", 1, 3000)
    engine = Engine(**settings)
    statuses = [record[3] for message in messages for record in engine.step(message)
                if record[0] == "CPL"]
    assert statuses.count(3) > 10 and statuses.count(0) > 100 and statuses.count(5) > 10


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_backtoback_profile_probes_one_bucket_twice_in_a_row(seed):
    settings, messages = traffic_messages("backtoback", seed, 4000)
    engine = Engine(**settings)
    previous = None
    hits = []
    for index, message in enumerate(messages):
        records = releases(engine.step(message))
        if message[0] == INC:
            bucket = engine.bucket_of(message[1], engine.values[message[1]])
            if previous == (message[1], bucket, True) and records:
                hits.append(index)
            previous = (message[1], bucket, bool(records))
        else:
            previous = None
    assert hits and hits[0] < 520 and hits[-1] >= 520


def test_stampwrap_profile_crosses_the_stamp_wrap():
    settings, messages = traffic_messages("stampwrap", 1, 100000)
    engine = Engine(**settings)
    pairs = []
    for message in messages:
        records = releases(engine.step(message))
        if len(records) == 2 and records[0][2] == records[1][2]:
            pairs.append([record[3] for record in records])
    assert [0x0000, 0x8001] in pairs and [0xC000, 0x4001] in pairs


def test_seqwrap_profile_crosses_with_all_slices():
    settings, messages = traffic_messages("seqwrap", 1, 4000)
    assert settings["seq_start"] == (1 << 32) - 2000
    engine = Engine(**settings)
    posted = {}
    crossing = set()
    for message in messages:
        if message[0] == POST:
            posted[message[4]] = engine.sequence
        for record in engine.step(message):
            if record[0] == "REL" and posted[record[4]] < 1 << 32 <= record[1]:
                crossing.add(record[2] & 3)
    assert crossing == {0, 1, 2, 3}


def test_fullload_profile_rates(tmp_path):
    text = generate(tmp_path, "f.trf", "--profile", "fullload", "--seed", "3", "--messages", "5200")
    lines = [line for line in text.splitlines() if not line.startswith(("#", "CFG"))]
    increments = [line for line in lines if line.startswith("INC")]
    hot = max(set(increments), key=increments.count)
    gaps = sum(int(line.split()[1]) for line in lines if line.startswith("GAP"))
    # two messages per busy cycle and one cycle per gap line: 100 frames of 50 cycles
    assert len(lines) - gaps == 5200
    assert 5200 // 2 + gaps == 5000
    assert len(increments) == 5000 and increments.count(hot) == 2500
    assert sum(line.startswith("POST") for line in lines) == 200


@pytest.mark.parametrize("prefill", ["chains", "hashed"])
def test_pool_occupancy_prefill(prefill):
    import traffic
    generator = traffic.Traffic("fullload", 1)
    lines = generator.prefill(1000) if prefill == "chains" else generator.prefill_hashed(1000)
    messages = [toe_model.parse_traffic_line(line.encode()) for line in lines if line and line.startswith("POST")]
    if prefill == "chains":
        assert len(messages) == 4 * (1000 + 4 * -(-1000 // toe_model.CHAIN_LIMIT_DEFAULT))
    engine = Engine()
    statuses = {status(engine.step(message)) for message in messages}
    assert statuses == {0} and engine.walk_debt == [0] * 4
    assert [engine.pool_free(index) for index in range(4)] == [24] * 4

    # Longer chains need keys of more counters, and none of them may walk either.
    if prefill == "chains":
        lines = traffic.Traffic("fullload", 1, chain_limit=24).prefill(1000)
        engine = Engine(chain_limit=24)
        statuses = {status(engine.step(toe_model.parse_traffic_line(line.encode())))
                    for line in lines if line and line.startswith("POST")}
        assert statuses == {0} and engine.walk_debt == [0] * 4

    # The command line gives the same prefill ahead of the traffic.
    settings, streamed = traffic_messages("fullload", 1, len(messages) + 100, pool_occupancy=1000, prefill=prefill)
    assert streamed[:len(messages)] == messages


# COMPARE
def write(tmp_path, name, lines):
    path = tmp_path / name
    path.write_text("".join(line + "\n" for line in lines))
    return str(path)


EXPECTED = ["REL 00000001 5 0000 %032x" % 1, "CPL 00000001 1 0", "REL 00000001 5 0001 %032x" % 2,
            "CTR 00000002 3 5 0000000000000001", "REL 00000003 6 0002 %032x" % 3]


def test_compare_accepts_equal_streams_in_any_interleaving(tmp_path):
    expected = write(tmp_path, "e.out", EXPECTED)
    actual = write(tmp_path, "a.out", [EXPECTED[index] for index in (1, 3, 0, 2, 4)])
    assert compare.main([expected, actual]) == 0


def test_compare_detects_a_swapped_pair(tmp_path, capsys):
    expected = write(tmp_path, "e.out", EXPECTED)
    actual = write(tmp_path, "a.out", [EXPECTED[index] for index in (2, 1, 0, 3, 4)])
    assert compare.main([expected, actual]) == 1
    assert "release stream differs" in capsys.readouterr().out


def test_compare_detects_a_missing_record(tmp_path):
    expected = write(tmp_path, "e.out", EXPECTED)
    actual = write(tmp_path, "a.out", EXPECTED[:-1])
    assert compare.main([expected, actual]) == 1
    assert compare.main([actual, expected]) == 1


@pytest.mark.parametrize("bad", ["REL 1 5 0000 %032x" % 1, "CPL 00000001 1", "XYZ",
                                 "CPL 00000001 1 9", "CTR 00000002 3 5 1"])
def test_compare_rejects_unparsable_lines(tmp_path, bad):
    expected = write(tmp_path, "e.out", EXPECTED)
    actual = write(tmp_path, "a.out", EXPECTED[:2] + [bad] + EXPECTED[2:])
    assert compare.main([expected, actual]) == 2
    assert compare.main([actual, expected]) == 2
