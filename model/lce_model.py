"""Reference model of lce_top as seen at its ports: tables, line intake, DFA, fields and records."""

LINE_LIMIT = 1024
BOUNDARY_RESET = 2047
ALLOWED_LAST_KEEP = {(1 << k) - 1 for k in range(9)}

STATUS_MATCHED = 1
STATUS_TRUNCATED = 2
STATUS_RANGE_ERROR = 4
STATUS_KEEP_ERROR = 8

ADDRESS_TRANSITION = 0x0000
ADDRESS_CLASS_MAP = 0x4000
ADDRESS_FIELD_MAP = 0x5000


def entry(next_state, capture=0, index=0, end_bits=0):
    return (next_state & 0x1FF) | (capture & 1) << 9 | (index & 15) << 10 | (end_bits & 3) << 14


def end_word(accept, template=0, capture=0, index=0):
    return (accept & 1) | (template & 0xFF) << 1 | (capture & 1) << 9 | (index & 15) << 10


class Tables:
    """Class map, transition table and field map, in the encodings of the control map."""

    def __init__(self):
        self.class_map = [0] * 256
        self.transition = [0] * 8192
        self.field_map = [[0] * 16 for _ in range(256)]

    # state rows
    def set_state(self, state, next_entries, end):
        """next_entries: 16 tuples (next, capture, index); end: 16-bit end word."""
        for klass in range(16):
            next_state, capture, index = next_entries[klass]
            bits = (end >> (2 * (klass & 7))) & 3
            self.transition[state * 16 + klass] = entry(next_state, capture, index, bits)

    def end_word(self, state, half=1):
        word = 0
        for j in range(8):
            word |= ((self.transition[state * 16 + 8 * half + j] >> 14) & 3) << (2 * j)
        return word

    # control words
    def transition_words(self, states=None):
        states = range(512) if states is None else sorted(states)
        words = []
        for state in states:
            for w in range(8 * state, 8 * state + 8):
                data = self.transition[2 * w] | self.transition[2 * w + 1] << 16
                words.append((ADDRESS_TRANSITION + 4 * w, data))
        return words

    def class_map_words(self):
        words = []
        for k in range(32):
            data = 0
            for j in range(8):
                data |= (self.class_map[8 * k + j] & 15) << (4 * j)
            words.append((ADDRESS_CLASS_MAP + 4 * k, data))
        return words

    def field_map_words(self, templates=None):
        templates = range(256) if templates is None else sorted(templates)
        words = []
        for template in templates:
            for quarter in range(4):
                data = 0
                for j in range(4):
                    data |= (self.field_map[template][4 * quarter + j] & 0xFF) << (8 * j)
                words.append((ADDRESS_FIELD_MAP + 4 * (4 * template + quarter), data))
        return words

    def reachable_states(self):
        seen = {0}
        todo = [0]
        while todo:
            state = todo.pop()
            for klass in range(16):
                following = self.transition[state * 16 + klass] & 0x1FF
                if following not in seen:
                    seen.add(following)
                    todo.append(following)
        return seen

    def accepted_templates(self, states=None):
        states = self.reachable_states() if states is None else states
        found = set()
        for state in states:
            word = self.end_word(state)
            if word & 1:
                found.add((word >> 1) & 0xFF)
        return found


def line_bytes(beats):
    """Bytes taken from beats of (data bytes[8], keep, last), with truncation and keep_error."""
    taken = []
    keep_error = False
    for data, keep, last in beats:
        if not last:
            if keep != 0xFF:
                keep_error = True
            taken.extend(data[:8])
        else:
            if keep not in ALLOWED_LAST_KEEP:
                keep_error = True
            count = 0
            while count < 8 and (keep >> count) & 1:
                count += 1
            taken.extend(data[:count])
    truncated = len(taken) > LINE_LIMIT
    return taken[:LINE_LIMIT], truncated, keep_error


def classify(tables, data):
    """Steps the DFA over the line; returns (matched, template, boundaries)."""
    state = 0
    bounds = [BOUNDARY_RESET] * 16
    for offset, byte in enumerate(data):
        word = tables.transition[state * 16 + tables.class_map[byte]]
        if (word >> 9) & 1:
            bounds[(word >> 10) & 15] = offset
        state = word & 0x1FF
    end = tables.end_word(state)
    if (end >> 9) & 1:
        bounds[(end >> 10) & 15] = len(data)
    matched = end & 1
    template = (end >> 1) & 0xFF if matched else 0
    return matched, template, bounds


def field_ranges(tables, template, bounds, length):
    """(start, length) of each field of a matched line, and the range_error flag."""
    fields = []
    range_error = False
    previous_end = 0
    for descriptor in tables.field_map[template]:
        start_index = descriptor & 15
        end_index = (descriptor >> 4) & 15
        if start_index == end_index:
            break
        start = (bounds[start_index] + 1) % 2048
        end = bounds[end_index]
        if end <= length and start <= end and start >= previous_end:
            fields.append((start, end - start))
            if end > start:
                previous_end = end
        else:
            fields.append((0, 0))
            range_error = True
    return fields, range_error


class Record:
    def __init__(self, template, status, length, fields, data):
        self.template = template
        self.status = status
        self.length = length
        self.fields = fields
        self.data = data

    def header(self, sequence=0):
        value = (sequence & 0xFFFF) | self.template << 16 | self.status << 24
        value |= self.length << 32 | len(self.fields) << 48
        for i, (_, size) in enumerate(self.fields):
            value |= size << (64 + 12 * i)
        return value

    def field_bytes(self):
        out = []
        for start, size in self.fields:
            out.extend(self.data[start:start + size])
        return out

    def beats(self, sequence=0):
        """Record beats as (tdata, tkeep, tuser, tlast) with 128-bit tdata."""
        header = self.header(sequence)
        payload = self.field_bytes()
        beats = [(header & ((1 << 128) - 1), 0xFFFF, 1, 0), (header >> 128, 0xFFFF, 1, 0)]
        for base in range(0, len(payload), 16):
            chunk = payload[base:base + 16]
            data = sum(byte << (8 * lane) for lane, byte in enumerate(chunk))
            beats.append((data, (1 << len(chunk)) - 1, 0, 0))
        last = beats[-1]
        beats[-1] = (last[0], last[1], last[2], 1)
        return beats


def process_line(tables, beats):
    data, truncated, keep_error = line_bytes(beats)
    length = len(data)
    matched, template, bounds = classify(tables, data)
    status = (STATUS_TRUNCATED if truncated else 0) | (STATUS_KEEP_ERROR if keep_error else 0)
    if matched:
        fields, range_error = field_ranges(tables, template, bounds, length)
        status |= STATUS_MATCHED | (STATUS_RANGE_ERROR if range_error else 0)
    else:
        fields = [(0, length)]
    return Record(template, status, length, fields, data)


def line_beats(data, last_keep=None, keep_pattern=None, garbage=None):
    """Beats of a line with the usual TKEEP; keep_pattern overrides keep per beat index."""
    beats = []
    count = max(1, (len(data) + 7) // 8)
    for i in range(count):
        chunk = list(data[8 * i:8 * i + 8])
        lanes = len(chunk)
        if garbage is not None:
            chunk += [garbage(lane) for lane in range(lanes, 8)]
        else:
            chunk += [0] * (8 - lanes)
        last = i == count - 1
        keep = 0xFF if not last else (1 << lanes) - 1
        if last and last_keep is not None:
            keep = last_keep
        if keep_pattern and i in keep_pattern:
            keep = keep_pattern[i]
        beats.append((chunk, keep, 1 if last else 0))
    return beats


OKAY = 0
SLVERR = 2
DECERR = 3


class ControlMap:
    """Table words as the control port writes and reads them, with the staging of rows of four words."""

    def __init__(self, tables=None):
        self.tables = tables or Tables()
        self.transition_stage = [0, 0, 0]
        self.field_stage = [0, 0, 0]

    @staticmethod
    def target(address):
        word = address & 0xFFFC
        if word < 0x4000:
            return "transition"
        if 0x4000 <= word < 0x4080:
            return "class"
        if 0x5000 <= word < 0x6000:
            return "field"
        if word in (0x6000, 0x6004, 0x6008) or 0x6010 <= word <= 0x6028:
            return "register"
        return None

    def write(self, address, data, strobe=0xF):
        target = self.target(address)
        if target is None:
            return DECERR
        if strobe != 0xF:
            return SLVERR
        word = (address & 0xFFFC) >> 2
        if target == "transition":
            if word % 4 != 3:
                self.transition_stage[word % 4] = data
            else:
                for k, value in enumerate(self.transition_stage + [data]):
                    w = word - 3 + k
                    self.tables.transition[2 * w] = value & 0xFFFF
                    self.tables.transition[2 * w + 1] = value >> 16
        elif target == "class":
            k = word - 0x1000
            for j in range(8):
                self.tables.class_map[8 * k + j] = (data >> (4 * j)) & 15
        elif target == "field":
            w = word - 0x1400
            if w % 4 != 3:
                self.field_stage[w % 4] = data
            else:
                row = self.field_stage + [data]
                template = w // 4
                for quarter in range(4):
                    for j in range(4):
                        self.tables.field_map[template][4 * quarter + j] = (row[quarter] >> (8 * j)) & 0xFF
        return OKAY

    def read(self, address):
        target = self.target(address)
        if target is None:
            return DECERR, 0
        word = (address & 0xFFFC) >> 2
        if target == "transition":
            return OKAY, self.tables.transition[2 * word] | self.tables.transition[2 * word + 1] << 16
        if target == "class":
            k = word - 0x1000
            return OKAY, sum(self.tables.class_map[8 * k + j] << (4 * j) for j in range(8))
        if target == "field":
            w = word - 0x1400
            return OKAY, sum(self.tables.field_map[w // 4][4 * (w % 4) + j] << (8 * j) for j in range(4))
        raise ValueError("registers are not modelled")
