"""Test tables: a small template compiler and a generator of random full-size tables."""

from lce_model import Tables, end_word

UNCAPTURED = 15

PLACEHOLDERS = {
    "d": set(b"0123456789"),
    "x": set(b"0123456789abcdefABCDEF"),
    "w": set(b"0123456789abcdefghijklmnopqrstuvwxyzABCDEFGHIJKLMNOPQRSTUVWXYZ_"),
    "p": set(range(0x21, 0x7F)),
    "s": set(range(256)),
}


def sixteen_class_map():
    """Class map with every value used: digits, hex letters, other letters, blanks and punctuation groups."""
    groups = [
        b"0123456789",
        b"abcdefABCDEF",
        b"ghijklmnopqrstuvwxyz",
        b"GHIJKLMNOPQRSTUVWXYZ",
        b" ",
        b"\t",
        b"=:",
        b",;",
        b"[{(",
        b"]})",
        b"\"'",
        b"./\\",
        b"-_+",
        b"!#$%&*<>?@^`|~",
    ]
    class_map = [13] * 256
    for klass, group in enumerate(groups):
        for byte in group:
            class_map[byte] = klass
    for byte in list(range(0x00, 0x20)) + [0x7F]:
        if byte != 0x09:
            class_map[byte] = 14
    for byte in range(0x80, 0x100):
        class_map[byte] = 15
    return class_map


class Template:
    """One template: literals and fields parsed from text such as 'user=%w id=%d'."""

    def __init__(self, number, text, descriptors=None):
        self.number = number
        self.text = text
        self.elements = []
        i = 0
        raw = text.encode("latin-1") if isinstance(text, str) else bytes(text)
        while i < len(raw):
            if raw[i] == ord("%") and i + 1 < len(raw) and raw[i + 1] != ord("%"):
                self.elements.append(("field", chr(raw[i + 1])))
                i += 2
            elif raw[i] == ord("%"):
                self.elements.append(("literal", ord("%")))
                i += 2
            else:
                self.elements.append(("literal", raw[i]))
                i += 1
        for a, b in zip(self.elements, self.elements[1:]):
            if a[0] == "field" and b[0] == "field":
                raise ValueError(f"adjacent fields in {text!r}")
        self.captures = {}
        self.eol_capture = None
        index = 0
        for position, (kind, _) in enumerate(self.elements):
            if kind != "literal":
                continue
            before = position > 0 and self.elements[position - 1][0] == "field"
            after = position + 1 < len(self.elements) and self.elements[position + 1][0] == "field"
            if before or after:
                self.captures[position] = index
                index += 1
        if self.elements and self.elements[-1][0] == "field":
            self.eol_capture = index
            index += 1
        if index > UNCAPTURED:
            raise ValueError(f"too many boundaries in {text!r}")
        self.descriptors = []
        for position, (kind, _) in enumerate(self.elements):
            if kind != "field":
                continue
            start = self.captures.get(position - 1, UNCAPTURED)
            end = self.captures.get(position + 1, self.eol_capture)
            self.descriptors.append((start, end))
        if descriptors is not None:
            self.descriptors = list(descriptors)

    def past_captures(self, position):
        return {index for where, index in self.captures.items() if where < position}


class Compiler:
    """Subset construction over classes; one capture per transition, first template wins at the end."""

    def __init__(self, class_map, templates):
        self.class_map = class_map
        self.templates = templates

    def literal_classes(self, byte):
        return {self.class_map[byte]}

    def field_classes(self, template, position):
        kind, name = template.elements[position]
        classes = {self.class_map[b] for b in PLACEHOLDERS[name]}
        if position + 1 < len(template.elements):
            classes -= self.literal_classes(template.elements[position + 1][1])
        return classes

    def step(self, thread, klass):
        """Successor (thread, capture) of one thread on a class, or None."""
        number, position = thread
        template = self.templates[number]
        elements = template.elements
        if position >= len(elements):
            return None
        kind, value = elements[position]
        if kind == "literal":
            if klass in self.literal_classes(value):
                return (number, position + 1), template.captures.get(position)
            return None
        if position + 1 < len(elements):
            literal = elements[position + 1][1]
            if klass in self.literal_classes(literal):
                return (number, position + 2), template.captures.get(position + 1)
        if klass in self.field_classes(template, position):
            return (number, position), None
        return None

    def accepts(self, thread):
        number, position = thread
        elements = self.templates[number].elements
        return position == len(elements) or (position == len(elements) - 1 and elements[-1][0] == "field")

    def build(self):
        start = frozenset((number, 0) for number in range(len(self.templates)))
        dead = frozenset()
        states = {start: 0}
        order = [start]
        rows = {}
        todo = [start]
        while todo:
            current = todo.pop(0)
            row = []
            for klass in range(16):
                results = [self.step(thread, klass) for thread in current]
                results = [result for result in results if result is not None]
                following = {thread for thread, _ in results}
                captures = {capture for _, capture in results if capture is not None}
                if len(captures) > 1:
                    raise ValueError(f"capture conflict {captures} on class {klass}")
                capture = captures.pop() if captures else None

                # a capture that another template does not make must not overwrite one of its boundaries
                for (number, position), own in results:
                    if capture is not None and own is None:
                        if capture in self.templates[number].past_captures(position):
                            raise ValueError(f"capture {capture} would overwrite template {number}")
                following = frozenset(following)
                if following not in states:
                    states[following] = len(order)
                    order.append(following)
                    todo.append(following)
                row.append((states[following], capture))
            rows[current] = row
        if dead not in states:
            states[dead] = len(order)
            order.append(dead)
            rows[dead] = [(states[dead], None)] * 16
        if len(order) > 512:
            raise ValueError("more than 512 states")
        tables = Tables()
        tables.class_map = list(self.class_map)
        for state_set in order:
            state = states[state_set]
            accepting = sorted(number for number, position in state_set if self.accepts((number, position)))
            if accepting:
                template = self.templates[accepting[0]]
                capture = template.eol_capture
                end = end_word(1, template.number, capture is not None, capture or 0)
            else:
                end = 0
            entries = [(nxt, capture is not None, capture or 0) for nxt, capture in rows[state_set]]
            tables.set_state(state, entries, end)
        for template in self.templates:
            row = [0] * 16
            for i, (start, end) in enumerate(template.descriptors[:16]):
                row[i] = start | end << 4
            tables.field_map[template.number] = row
        self.state_count = len(order)
        return tables


def compile_templates(class_map, templates):
    compiler = Compiler(class_map, templates)
    tables = compiler.build()
    return tables, compiler.state_count


def random_class_map(rng):
    values = list(range(16)) + [rng.randrange(16) for _ in range(240)]
    rng.shuffle(values)
    return values


def random_tables(rng):
    """512 states in 16 levels of 32: a state of level k captures boundary k on leaving it, so the
    boundaries of a line grow in offset, and the field maps name mostly ordered pairs. Classes 8 to 13
    of a state step as classes 0 to 5 do, so that the upper half of each state's entries can be written
    from the staged words of the lower half."""
    tables = Tables()
    tables.class_map = random_class_map(rng)
    levels = 16
    width = 32
    capture_chance = 1 / 27

    # templates by level
    numbers = list(range(256))
    rng.shuffle(numbers)
    level_templates = [numbers[16 * level:16 * level + 16] for level in range(levels)]
    template_level = {}
    template_eol = {}
    for level in range(levels):
        for number in level_templates[level]:
            template_level[number] = level
            template_eol[number] = level < 15 and rng.random() < 0.6

    for level in range(levels):
        slots = level_templates[level] + [rng.choice(level_templates[level]) for _ in range(12)]
        slots += [None] * (width - len(slots))
        rng.shuffle(slots)
        for slot in range(width):
            state = level * width + slot
            entries = []
            for klass in range(16):
                if 8 <= klass < 14:
                    entries.append(entries[klass - 8])
                elif level < 15 and rng.random() < capture_chance:
                    entries.append(((level + 1) * width + rng.randrange(width), 1, level))
                elif level == 15 and rng.random() < capture_chance / 2:
                    entries.append((level * width + rng.randrange(width), 1, 14))
                else:
                    entries.append((level * width + rng.randrange(width), 0, 0))
            number = slots[slot]
            if number is None:
                end = end_word(0, rng.randrange(256), rng.random() < 0.3, rng.randrange(16))
            else:
                eol = template_eol[number]
                end = end_word(1, number, eol, level if eol else 0)
            tables.set_state(state, entries, end)

    for number in range(256):
        level = template_level[number]
        captured = list(range(min(level, 15)))
        if template_eol[number]:
            captured.append(level)
        marks = [UNCAPTURED] + captured
        style = rng.random()
        descriptors = []
        if style < 0.06:
            descriptors = []
        else:
            chosen = [m for m in marks if rng.random() < 0.7]
            if len(chosen) < 2:
                chosen = marks[:2] if len(marks) >= 2 else [UNCAPTURED, rng.randrange(15)]
            for a, b in zip(chosen, chosen[1:]):
                descriptors.append((a, b))
            if style < 0.16:
                descriptors.append((chosen[-1], rng.choice([i for i in range(15) if i not in captured] or [14])))
            elif style < 0.24 and len(descriptors) >= 1:
                a, b = descriptors[-1]
                descriptors[-1] = (b, a)
            elif style < 0.32 and len(descriptors) >= 2:
                descriptors.insert(1, (descriptors[0][0], descriptors[1][1]))
        row = [0] * 16
        for i, (a, b) in enumerate(descriptors[:16]):
            row[i] = a | b << 4
        tables.field_map[number] = row
    return tables
