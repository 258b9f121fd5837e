Late change: reference model with saturating coherent sums, per-slot overflow flags and the saturation scenarios
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -943,4 +943,6 @@
 
 
 if __name__ == "__main__":
+    from saturation_cases import SCENARIOS as SATURATION_SCENARIOS
+    SCENARIOS += SATURATION_SCENARIOS
     sys.exit(main(sys.argv[1:]))
--- a/model/saturation_cases.py
+++ b/model/saturation_cases.py
@@ -0,0 +1,444 @@
+"""Scenarios of the saturating coherent sums and the overflow flags, played after other scripts."""
+
+import wabash_model as m
+import make_cases as cases
+from timeline import ScenarioError, Scenario
+
+REG = cases.REG
+TOP = m.SUM_MAX
+BOTTOM = m.SUM_MIN
+MODERATE = 1 << 30
+
+# words of a slot: (tap, half), half 0 the I sum in bits 31:0 and 1 the Q sum in bits 63:32
+WORDS = [(tap, half) for tap in range(3) for half in range(2)]
+
+
+def pack(low, high):
+    return ((high & m.MASK32) << 32) | (low & m.MASK32)
+
+
+def block_sums(contexts, stream, predictions):
+    """Each slot's stripped sums in each stream block, sums[slot][block][tap][half], with the lanes
+    carrying their words from one block to the next."""
+    sums = {}
+    for slot, (word0, word1, word2) in contexts.items():
+        sums[slot] = []
+        for samples in stream:
+            word1, word2, dump = m.run_pass(slot, word0, word1, word2, samples)
+            bit_a = (predictions[dump.epoch_a] >> slot) & 1
+            bit_b = (predictions[dump.epoch_b] >> slot) & 1
+            sums[slot].append(m.strip_sums(dump, bit_a, bit_b))
+    return sums
+
+
+def walk(start, totals):
+    """A word's values and clamps over dumps that add `totals`, as the specification clamps them."""
+    values = []
+    clamps = []
+    value = start
+    for total in totals:
+        exact = value + total
+        value = max(BOTTOM, min(TOP, exact))
+        values.append(value)
+        clamps.append(value != exact)
+    return values, clamps
+
+
+def bound(direction):
+    return TOP if direction > 0 else BOTTOM
+
+
+def clamp_preset(rng, total, direction, overshoot=None):
+    """A preset that a dump adding `total` pushes past the bound by 1 to |total|."""
+    if overshoot is None:
+        overshoot = rng.randint(1, abs(total))
+    return bound(direction) - total + direction * overshoot
+
+
+def intend(sc, address, count, expected, what):
+    """The model's values of the `count` words just read from `address` on must be the ones that
+    the case was built for. A wrong plan stops the generator, so it never writes a weaker case."""
+    events = sc.host_events[-count:]
+    for index, value in expected.items():
+        event = events[index]
+        read = event.apply
+
+        def checked(chip, read=read, word=(address + index) & 0xFFFFFF, value=value):
+            read(chip)
+            actual = chip.host_read(word)
+            if actual != value & m.MASK64:
+                raise ScenarioError(f"{sc.name}: {what}: the model gives {actual:016x} at {word:06x}, "
+                                    f"the case was built for {value & m.MASK64:016x}")
+
+        event.apply = checked
+
+
+def read_overflow(sc, slots, what):
+    sc.read(REG(m.REG_ACC_OVERFLOW))
+    intend(sc, REG(m.REG_ACC_OVERFLOW), 1, {0: sum(1 << slot for slot in slots)}, what)
+
+
+def read_bank(sc, bank, slots, words, what):
+    """A burst read of the bank's words of `slots`, with the intended word of each (slot, tap)."""
+    cases.read_acc(sc, bank, slots[0], len(slots))
+    expected = {4 * (slot - slots[0]) + tap: word for (slot, tap), word in words.items()}
+    intend(sc, m.acc_address(bank, slots[0], 0), 4 * len(slots), expected, what)
+
+
+def first_dump_words(sums, slots, block):
+    return {(slot, tap): pack(*sums[slot][block][tap]) for slot in slots for tap in range(3)}
+
+
+def plan_saturation(rng, sums, slots, must):
+    """Presets for the second dump (block index 1) of the interval. Every tap clamps at both bounds
+    in I and in Q, and some words stay at their bound at the third dump while others are pushed
+    back. Every slot of `must` clamps. Slot `quiet` ends one word exactly on each bound. Slot
+    `again` clamps at the third dump too, `held` and `cleared` do not."""
+    def total(slot, word, block):
+        tap, half = word
+        return sums[slot][block][tap][half]
+
+    def direction_of(slot, word):
+        return (total(slot, word, 1) > 0) - (total(slot, word, 1) < 0)
+
+    def stays(slot, word):
+        return total(slot, word, 2) * direction_of(slot, word) > 0
+
+    for _ in range(5000):
+        quiet, held, cleared = rng.sample(slots, 3)
+        if quiet in must:
+            continue
+        exact = {}
+        for direction in (1, -1):
+            choices = [word for word in WORDS if direction_of(quiet, word) == direction]
+            if choices:
+                exact[direction] = rng.choice(choices)
+        if len(exact) < 2:
+            continue
+
+        targets = {}
+
+        def add(slot, word):
+            targets[(slot,) + word] = direction_of(slot, word)
+
+        def free(slot, word, direction):
+            return (slot != quiet and direction_of(slot, word) == direction and (slot,) + word not in targets
+                    and not any(key[1:] == word and value == direction for key, value in targets.items())
+                    and not (slot in (held, cleared) and stays(slot, word)))
+
+        # one pushed-back word in each of `held` and `cleared`, then each kind of path once
+        for slot in (held, cleared):
+            choices = [word for word in WORDS if direction_of(slot, word) and not stays(slot, word)
+                       and free(slot, word, direction_of(slot, word))]
+            if choices:
+                add(slot, rng.choice(choices))
+        for direction in (1, -1):
+            for staying in (True, False):
+                if any(value == direction and stays(key[0], key[1:]) == staying for key, value in targets.items()):
+                    continue
+                choices = [(slot, word) for slot in slots for word in WORDS
+                           if free(slot, word, direction) and stays(slot, word) == staying]
+                if choices:
+                    add(*rng.choice(choices))
+
+        # the other taps, halves and bounds
+        for word in WORDS:
+            for direction in (1, -1):
+                if any(key[1:] == word and value == direction for key, value in targets.items()):
+                    continue
+                choices = [slot for slot in slots if free(slot, word, direction)]
+                missing = [slot for slot in choices if slot in must and not any(key[0] == slot for key in targets)]
+                if choices:
+                    add(rng.choice(missing or choices), word)
+        if len(targets) < 12:
+            continue
+
+        starts = {}
+        for (slot, tap, half), direction in targets.items():
+            first = total(slot, (tap, half), 1)
+            overshoot = 1 if (tap, half, direction) == (1, 0, 1) else None
+            starts[(slot, tap, half)] = clamp_preset(rng, first, direction, overshoot)
+        for direction, (tap, half) in exact.items():
+            starts[(quiet, tap, half)] = bound(direction) - total(quiet, (tap, half), 1)
+
+        # clamps of each target at the second and third dump of the interval
+        paths = {key: walk(start, [total(key[0], key[1:], block) for block in (1, 2)])[1]
+                 for key, start in starts.items() if key[0] != quiet}
+        clamped = sorted({key[0] for key, path in paths.items() if path[0]})
+        if held not in clamped or cleared not in clamped or not set(must) <= set(clamped):
+            continue
+        again = [slot for slot in clamped if any(paths[key][1] for key in paths if key[0] == slot)]
+        if not again or any(paths[key][1] for key in paths if key[0] in (held, cleared)):
+            continue
+        kinds = {(targets[key], path[1]) for key, path in paths.items()}
+        if len(kinds) < 4:
+            continue
+        return {
+            "quiet": quiet,
+            "again": rng.choice(again),
+            "held": held,
+            "cleared": cleared,
+            "clamped": clamped,
+            "starts": starts,
+        }
+    raise ScenarioError("saturation: no preset plan found for these sums")
+
+
+def saturation():
+    """Host presets into the live bank, written after each slot's first dump of the interval, take
+    words of two passes of slots past both bounds on every tap. The clamps, the flags and their
+    clear, a bank swap, and presets that a first dump overwrites."""
+    sc = Scenario("saturation", 707)
+    rng = sc.rng
+    sats = cases.satellites(71, 6)
+    stream = cases.make_stream(sats, 5, 72)
+    sc.add_stream_blocks(stream)
+
+    # the last two passes, so that the flags of the highest slots are set; the first slot of the
+    # last pass and its two highest lanes always clamp
+    slots = list(range(m.RUNNING_SLOTS - 2 * m.LANES, m.RUNNING_SLOTS))
+    first = slots[0]
+    must = [m.RUNNING_SLOTS - m.LANES, m.RUNNING_SLOTS - 2, m.RUNNING_SLOTS - 1]
+    contexts = {}
+    for slot in slots:
+        contexts[slot] = sats[slot % 6].context(0, early_offset=rng.choice([0, 0, 1, -1]),
+                                                carrier_offset=rng.uniform(-20, 20),
+                                                reserved=rng.getrandbits(8))
+    predictions = {epoch: cases.random_word(rng) for epoch in cases.slot_epochs(contexts)}
+    sums = block_sums(contexts, stream, predictions)
+    plan = plan_saturation(rng, sums, slots, must)
+    clamped = plan["clamped"]
+    again = plan["again"]
+    held = plan["held"]
+    cleared = plan["cleared"]
+    quiet = plan["quiet"]
+
+    # words of the live bank before the first dump: bounds, next to them, or anywhere
+    before = {}
+    for slot in slots:
+        for tap in range(4):
+            halves = [rng.choice([TOP, BOTTOM, TOP - 3, BOTTOM + 3, rng.randrange(BOTTOM, TOP)])
+                      for _ in range(2)]
+            before[(slot, tap)] = pack(*halves)
+
+    # presets after it, moderate where no clamp is planned
+    presets = {}
+    values = {}
+    for slot in slots:
+        for tap in range(4):
+            halves = []
+            for half in range(2):
+                start = plan["starts"].get((slot, tap, half))
+                if start is None:
+                    start = rng.randrange(-MODERATE, MODERATE)
+                halves.append(start)
+            presets[(slot, tap)] = pack(*halves)
+            values[(slot, tap)] = halves
+
+    # the quiet slot's words go back to moderate values once they have been read on the bounds
+    quiet_again = {tap: [rng.randrange(-MODERATE, MODERATE) for _ in range(2)] for tap in range(4)}
+
+    def after(dumps):
+        """Bank 0 words after the interval's dumps 2 to `dumps` + 1, and the slots that the last of
+        these dumps clamps."""
+        words = {}
+        clamping = set()
+        for slot in slots:
+            for tap in range(3):
+                halves = []
+                for half in range(2):
+                    totals = [sums[slot][block][tap][half] for block in range(1, dumps + 1)]
+                    if slot == quiet and dumps > 1:
+                        path, clamps = walk(quiet_again[tap][half], totals[1:])
+                    else:
+                        path, clamps = walk(values[(slot, tap)][half], totals)
+                    halves.append(path[-1])
+                    if clamps[-1]:
+                        clamping.add(slot)
+                words[(slot, tap)] = pack(*halves)
+        return words, clamping
+
+    sc.chip_reset(200)
+    sc.label("saturation reset")
+    sc.read(REG(m.REG_ID))
+    sc.read(REG(m.REG_ACC_STATUS))
+    intend(sc, REG(m.REG_ACC_STATUS), 1, {0: 0b10}, "saturating sums")
+    read_overflow(sc, [], "after rst_n")
+    sc.align(0, side=0)
+    sc.label("saturation setup")
+    cases.common_setup(sc, 2, 6, run=0, irq_enable=0xF)
+    for word in range(3):
+        cases.write_slot_words(sc, word, slots, [contexts[slot][word] for slot in slots])
+    cases.write_predictions(sc, predictions)
+    cases.preset_history(sc, rng, first, len(slots))
+    sc.burst_write(m.acc_address(0, first, 0), [before[(slot, tap)] for slot in slots for tap in range(4)])
+    cases.preset_acc(sc, rng, 1, first, len(slots))
+
+    sc.wait_edge(1, 200)
+    sc.write(REG(m.REG_CHAN_ENABLE), sum(1 << slot for slot in slots))
+
+    # the first dumps write over the words at the bounds and set nothing
+    sc.wait_edge(2, 5800)
+    sc.label("first dumps")
+    read_overflow(sc, [], "first dumps")
+    read_bank(sc, 0, slots, first_dump_words(sums, slots, 0), "first dumps write")
+    sc.label("presets")
+    sc.burst_write(m.acc_address(0, first, 0), [presets[(slot, tap)] for slot in slots for tap in range(4)])
+    cases.read_acc(sc, 0, first, len(slots))
+
+    sc.wait_edge(3, 5800)
+    sc.label("clamping dumps")
+    read_overflow(sc, clamped, "first clamps")
+    read_bank(sc, 0, slots, after(1)[0], "clamped")
+    sc.read(REG(m.REG_IRQ_STATUS))
+    intend(sc, REG(m.REG_IRQ_STATUS), 1, {0: 0}, "no interrupt from the flags")
+    sc.expect_irq(0)
+
+    # zeros and the bits above the running slots clear nothing
+    sc.label("write 1 to clear")
+    sc.write(REG(m.REG_ACC_OVERFLOW), ~sum(1 << slot for slot in clamped) & m.MASK64)
+    read_overflow(sc, clamped, "zeros written")
+    sc.write(REG(m.REG_ACC_OVERFLOW), (1 << again) | (1 << cleared) | (m.MASK64 ^ m.RUNNING_MASK))
+    remaining = [slot for slot in clamped if slot not in (again, cleared)]
+    read_overflow(sc, remaining, "two flags cleared")
+    sc.read(REG(m.REG_ACC_STATUS))
+    sc.burst_write(m.acc_address(0, quiet, 0), [pack(*quiet_again[tap]) for tap in range(4)])
+
+    # `again` clamps once more after its clear, `held` keeps its flag through a dump without a clamp
+    sc.wait_edge(4, 5800)
+    sc.label("further dumps")
+    third = sorted(set(remaining) | {again})
+    read_overflow(sc, third, "further dumps")
+    read_bank(sc, 0, slots, after(2)[0], "at the bounds or off them")
+    sc.write(REG(m.REG_ACC_OVERFLOW), 1 << again)
+    read_overflow(sc, [slot for slot in third if slot != again], "clear after the set")
+    assert held in third and cleared not in third and quiet not in third
+
+    sc.label("bank swap")
+    sc.write(REG(m.REG_ACC_CONFIG), 1 | (6 << 16))
+    sc.write(REG(m.REG_CONTROL), 1)
+
+    sc.wait_edge(5, 5800)
+    sc.label("after the swap")
+    sc.read(REG(m.REG_ACC_STATUS))
+    sc.read(REG(m.REG_ACC_VALID))
+    sc.read(REG(m.REG_IRQ_STATUS))
+    sc.expect_irq(1)
+    last = sorted({slot for slot in third if slot != again} | after(3)[1])
+    read_overflow(sc, last, "held across the swap")
+    read_bank(sc, 0, slots, after(3)[0], "finished bank")
+    sc.write(REG(m.REG_IRQ_STATUS), 1)
+    sc.read(REG(m.REG_IRQ_STATUS))
+    sc.expect_irq(0)
+
+    # words at the bounds in the new live bank before the first dump of the interval
+    sc.label("preset before first dump")
+    fifth = {}
+    for slot in slots:
+        for tap in range(4):
+            halves = [bound(1 if tap < 3 and sums[slot][4][tap][half] > 0 else -1) for half in range(2)]
+            fifth[(slot, tap)] = pack(*halves)
+    sc.burst_write(m.acc_address(1, first, 0), [fifth[(slot, tap)] for slot in slots for tap in range(4)])
+
+    sc.wait_edge(6, 5800)
+    sc.label("first dumps after swap")
+    sc.read(REG(m.REG_ACC_STATUS))
+    sc.read(REG(m.REG_ACC_VALID))
+    read_overflow(sc, last, "first dumps of an interval set nothing")
+    read_bank(sc, 1, slots, first_dump_words(sums, slots, 4), "first dumps after the swap")
+
+    # the value read, written back, clears exactly the flags seen
+    sc.write(REG(m.REG_ACC_OVERFLOW), sum(1 << slot for slot in last))
+    read_overflow(sc, [], "written back")
+    sc.end()
+    return sc
+
+
+def plan_clamps(rng, sums, slots, count):
+    """Presets for the second dump that clamp one word of each of `count` slots, the two highest
+    lanes among them, and none of the rest."""
+    presets = {}
+    flagged = slots[-2:] + rng.sample(slots[:-2], count - 2)
+    for slot in slots:
+        for tap in range(4):
+            presets[(slot, tap)] = [rng.randrange(-MODERATE, MODERATE) for _ in range(2)]
+        if slot in flagged:
+            choices = [(tap, half) for tap, half in WORDS if sums[slot][1][tap][half] != 0]
+            tap, half = rng.choice(choices)
+            total = sums[slot][1][tap][half]
+            presets[(slot, tap)][half] = clamp_preset(rng, total, 1 if total > 0 else -1)
+    return sorted(flagged), [pack(*presets[(slot, tap)]) for slot in slots for tap in range(4)]
+
+
+def saturation_resets():
+    """Flags set by clamping dumps, then kept by the front-end reset and cleared by rst_n, and set
+    again and cleared by the core reset."""
+    sc = Scenario("saturation_resets", 808)
+    rng = sc.rng
+    sats = cases.satellites(81, 6)
+    stream = cases.make_stream(sats, 4, 82)
+    sc.add_stream_blocks(stream)
+    slots = list(range(m.LANES))
+    contexts = {}
+    for start in (0, 2):
+        contexts[start] = {slot: sats[slot % len(sats)].context(start * m.SAMPLES_PER_BLOCK,
+                                                    carrier_offset=rng.uniform(-20, 20),
+                                                    reserved=rng.getrandbits(8)) for slot in slots}
+    every_context = dict(enumerate(list(contexts[0].values()) + list(contexts[2].values())))
+    predictions = {epoch: cases.random_word(rng) for epoch in cases.slot_epochs(every_context)}
+    enable = sum(1 << slot for slot in slots)
+
+    def interval(start, reset_name):
+        sums = block_sums(contexts[start], stream[start:start + 2], predictions)
+        flagged, presets = plan_clamps(rng, sums, slots, 4)
+        sc.label(f"setup from block {start}")
+        cases.common_setup(sc, 2, 3, run=0, irq_enable=0xF)
+        for word in range(3):
+            cases.write_slot_words(sc, word, slots, [contexts[start][slot][word] for slot in slots])
+        sc.wait_edge(1, 200)
+        sc.write(REG(m.REG_CHAN_ENABLE), enable)
+        sc.wait_edge(2, 3500)
+        read_overflow(sc, [], f"first dumps from block {start}")
+        sc.burst_write(m.acc_address(0, 0, 0), presets)
+        sc.wait_edge(3, 3500)
+        sc.label(f"flags before {reset_name}")
+        read_overflow(sc, flagged, "clamps")
+        cases.read_acc(sc, 0, 0, len(slots))
+        return flagged
+
+    sc.chip_reset(200)
+    sc.label("saturation_resets reset")
+    sc.read(REG(m.REG_ID))
+    sc.align(0, side=0)
+    cases.write_predictions(sc, predictions)
+    cases.preset_history(sc, rng, 0, len(slots))
+    for bank in (0, 1):
+        cases.preset_acc(sc, rng, bank, 0, len(slots))
+    flagged = interval(0, "the resets")
+
+    sc.label("front-end reset")
+    sc.fe_reset()
+    read_overflow(sc, flagged, "kept by the front-end reset")
+    sc.read(REG(m.REG_ACC_STATUS))
+
+    sc.label("rst_n")
+    sc.chip_reset(200)
+    sc.read(REG(m.REG_ID))
+    read_overflow(sc, [], "cleared by rst_n")
+    sc.read(REG(m.REG_ACC_STATUS))
+    sc.align(2, side=0)
+    interval(2, "the core reset")
+
+    sc.label("core reset")
+    sc.write(REG(m.REG_RESET), 1)
+    sc.read_in_reset(REG(m.REG_ACC_OVERFLOW))
+    sc.read(REG(m.REG_ID))
+    read_overflow(sc, [], "cleared by the core reset")
+    sc.read(REG(m.REG_ACC_STATUS))
+    sc.read(REG(m.REG_IRQ_STATUS))
+    sc.expect_irq(0)
+    sc.end()
+    return sc
+
+
+SCENARIOS = [saturation, saturation_resets]
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -118,6 +118,102 @@
     assert chip.hist[5] & 0xFFFF == (44 << 8) | 33
 
 
+def test_saturating_add_bounds():
+    top = m.SUM_MAX
+    bottom = m.SUM_MIN & m.MASK32
+    assert m.saturating_add(top - 5, 5) == (top, False)
+    assert m.saturating_add(top - 5, 6) == (top, True)
+    assert m.saturating_add(top, 147312) == (top, True)
+    assert m.saturating_add(top, -147312) == (top - 147312, False)
+    assert m.saturating_add(bottom + 5, -5) == (bottom, False)
+    assert m.saturating_add(bottom + 5, -6) == (bottom, True)
+    assert m.saturating_add(bottom, -1) == (bottom, True)
+    assert m.saturating_add(bottom, 7) == (bottom + 7, False)
+    # ordinary sums wrap nowhere: -3 + 1 is -2
+    assert m.saturating_add(m.MASK32 - 2, 1) == (m.MASK32 - 1, False)
+
+
+def acc_word(chip, slot, tap, bank=0):
+    word = chip.acc[(bank << 8) | (slot << 2) | tap]
+    return m.signed(word, 32), m.signed(word >> 32, 32)
+
+
+def preset(chip, slot, tap, low, high, bank=0):
+    chip.host_write(m.acc_address(bank, slot, tap), ((high & m.MASK32) << 32) | (low & m.MASK32))
+
+
+def test_accumulate_clamps_and_flags():
+    chip = m.Chip()
+    top = m.SUM_MAX
+    bottom = m.SUM_MIN
+    # early +100/-50, prompt +1000/-2000, late -7/+7, no predicted bits
+    dump = m.Dump(9, (0,) * 6, (100, -50, 1000, -2000, -7, 7), 1, 0, 0, 0)
+
+    # a preset before the slot's first dump is overwritten, even at a bound, and sets nothing
+    preset(chip, 9, 1, top, bottom)
+    chip.accumulate(dump)
+    assert acc_word(chip, 9, 1) == (1000, -2000)
+    assert chip.read_register(m.REG_ACC_OVERFLOW) == 0
+
+    # presets after it: prompt I ends exactly on the top bound and Q on the bottom one
+    preset(chip, 9, 1, top - 1000, bottom + 2000)
+    chip.accumulate(dump)
+    assert acc_word(chip, 9, 1) == (top, bottom)
+    assert chip.read_register(m.REG_ACC_OVERFLOW) == 0
+
+    # one more past either bound clamps and sets the flag; the other words add as usual
+    chip.accumulate(dump)
+    assert acc_word(chip, 9, 1) == (top, bottom)
+    assert acc_word(chip, 9, 0) == (300, -150)
+    assert chip.read_register(m.REG_ACC_OVERFLOW) == 1 << 9
+
+    # a late word clamped alone also sets the flag of its own slot only
+    other = m.Dump(10, (0,) * 6, (1, 1, 1, 1, -7, 7), 1, 0, 0, 0)
+    chip.accumulate(other)
+    preset(chip, 10, 2, bottom + 3, top - 3)
+    chip.accumulate(other)
+    assert acc_word(chip, 10, 2) == (bottom, top)
+    assert chip.read_register(m.REG_ACC_OVERFLOW) == (1 << 9) | (1 << 10)
+
+    # a dump pushing back moves off the bound by exactly its sum
+    back = m.Dump(9, (0,) * 6, (0, 0, -1000, 2000, 0, 0), 1, 0, 0, 0)
+    chip.accumulate(back)
+    assert acc_word(chip, 9, 1) == (top - 1000, bottom + 2000)
+
+    # sticky across dumps that do not clamp and across a bank swap
+    chip.run = 1
+    assert chip.block_accumulated()
+    assert chip.read_register(m.REG_ACC_OVERFLOW) == (1 << 9) | (1 << 10)
+
+    # write 1 to clear: zeros and the bits above the running slots change nothing
+    chip.write_register(m.REG_ACC_OVERFLOW, ~((1 << 9) | (1 << 10)) & m.MASK64)
+    assert chip.read_register(m.REG_ACC_OVERFLOW) == (1 << 9) | (1 << 10)
+    chip.write_register(m.REG_ACC_OVERFLOW, (1 << 10) | (m.MASK64 ^ m.RUNNING_MASK))
+    assert chip.read_register(m.REG_ACC_OVERFLOW) == 1 << 9
+
+    # the flags take no part in the interrupt status
+    assert chip.read_register(m.REG_IRQ_STATUS) == 1
+
+    # a core reset clears them
+    chip.core_reset()
+    assert chip.read_register(m.REG_ACC_OVERFLOW) == 0
+
+
+def test_acc_status_saturating():
+    chip = m.Chip()
+    assert chip.read_register(m.REG_ACC_STATUS) == 0b10
+    chip.run = 1
+    chip.block_accumulated()
+    assert chip.read_register(m.REG_ACC_STATUS) == (1 << 16) | 0b11
+
+
+def test_largest_dump_sum():
+    # the specification's bound on a dump's sum, and the dump at which a sum from zero first clamps
+    largest = m.SAMPLES_PER_BLOCK * 9
+    assert largest == 147312
+    assert (m.SUM_MAX // largest) + 1 == 14578
+
+
 if __name__ == "__main__":
     tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
     for test in tests:
--- a/model/timeline.py
+++ b/model/timeline.py
@@ -87,6 +87,8 @@
         register = word & 0xFF
         if register in (m.REG_ACC_VALID, m.REG_ACC_STATUS, m.REG_IRQ_STATUS):
             return ("accstate",)
+        if register == m.REG_ACC_OVERFLOW:
+            return ("overflow",)
         return ("reg", register)
     return ("other", region)
 
@@ -591,6 +593,7 @@
         # a dump writes one history word; an ms count written out of range gives no known word
         indices = range(8) if dump.ms_start > 19 else [dump.ms_start // 4]
         resources += [("hist", (index << 6) | slot) for index in indices]
+        resources.append(("overflow",))
         reads = [("pred", dump.epoch_a), ("pred", dump.epoch_b), ("reg", m.REG_ACC_CONFIG)]
         hit = self.reset_overlaps(lo, hi)
 
--- a/model/wabash_model.py
+++ b/model/wabash_model.py
@@ -2,10 +2,13 @@
 
 MASK32 = 0xFFFFFFFF
 MASK64 = (1 << 64) - 1
+SUM_MAX = (1 << 31) - 1
+SUM_MIN = -(1 << 31)
 
 LANES = 6
 PASSES = 6
 RUNNING_SLOTS = PASSES * LANES
+RUNNING_MASK = (1 << RUNNING_SLOTS) - 1
 SAMPLES_PER_WORD = 16
 WORDS_PER_BLOCK = 1023
 SAMPLES_PER_BLOCK = 16368
@@ -344,6 +347,13 @@
     return max(-128, min(127, value))
 
 
+def saturating_add(old, total):
+    """One 32-bit half of an accumulator word plus a dump's sum: (new half, clamped)."""
+    exact = signed(old, 32) + total
+    clamped = max(SUM_MIN, min(SUM_MAX, exact))
+    return clamped & MASK32, clamped != exact
+
+
 def strip_sums(dump, prediction_a, prediction_b):
     """The three taps' (sum_i, sum_q) of one dump with the predicted bits applied."""
     sign_a = -1 if prediction_a else 1
@@ -396,6 +406,7 @@
         self.store_mask = set()
         self.irq_status = 0
         self.irq_enable = 0
+        self.overflow = 0
 
     def core_reset(self):
         self.reset_registers()
@@ -446,6 +457,8 @@
             self.irq_status &= ~data
         elif register == REG_IRQ_ENABLE:
             self.irq_enable = data & 0xF
+        elif register == REG_ACC_OVERFLOW:
+            self.overflow &= ~data
 
     def host_read(self, address):
         region = (address >> 20) & 0xF
@@ -479,8 +492,8 @@
             REG_IRQ_STATUS: self.irq_status,
             REG_IRQ_ENABLE: self.irq_enable,
             REG_ACC_VALID: self.acc_valid,
-            REG_ACC_STATUS: self.live_bank | (self.intervals_done & MASK32) << 16,
-            REG_ACC_OVERFLOW: 0,
+            REG_ACC_STATUS: self.live_bank | 2 | (self.intervals_done & MASK32) << 16,
+            REG_ACC_OVERFLOW: self.overflow & RUNNING_MASK,
             REG_ACC_CONFIG: self.interval | self.hist_shift << 16,
         }
         if register in (REG_STATUS, REG_TIMING_MAX, REG_TIME_NOW, REG_INS_STAMP):
@@ -527,6 +540,7 @@
         prediction_b = (self.pred[dump.epoch_b] >> slot) & 1
         sums = strip_sums(dump, prediction_a, prediction_b)
         first = not (self.working_valid >> slot) & 1
+        clamped = False
         for tap, (sum_i, sum_q) in enumerate(sums):
             index = (self.live_bank << 8) | (slot << 2) | tap
             if first:
@@ -534,10 +548,13 @@
                 high = sum_q & MASK32
             else:
                 old = self.acc[index]
-                low = ((old & MASK32) + sum_i) & MASK32
-                high = ((old >> 32) + sum_q) & MASK32
+                low, clamped_low = saturating_add(old, sum_i)
+                high, clamped_high = saturating_add(old >> 32, sum_q)
+                clamped = clamped or clamped_low or clamped_high
             self.acc[index] = (high << 32) | low
         self.working_valid |= 1 << slot
+        if clamped:
+            self.overflow |= 1 << slot
         hist_index = ((dump.ms_start // 4) << 6) | slot
         self.hist[hist_index] = history_update(self.hist[hist_index], dump, self.hist_shift)
 
