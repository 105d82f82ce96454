import re
from dataclasses import dataclass

# OPERATORS
# The list is fixed. A new operator is added at the end, so that the draws
# already in the table keep their meaning.
RTL_OPERATORS = (
    "relational-eq",        # == and != swapped
    "relational-order",     # < and <=, > and >= swapped
    "logical-swap",         # && and || swapped
    "bitwise-swap",         # binary & and | swapped
    "condition-invert",     # if (c) becomes if (!(c))
    "constant-off-by-one",  # a literal moved by one
    "bit-select-shift",     # a constant bit select moved by one bit
    "stuck-at-0",           # the right-hand side of an assignment replaced by '0
)
LPF_OPERATORS = (
    "frequency-change",     # FREQUENCY value halved
    "constraint-removed",   # a whole LPF statement dropped
    "io-type-change",       # IO_TYPE set to another standard
    "io-setting-removed",   # DIFFRESISTOR, PULLMODE, DRIVE or SLEWRATE dropped
    "locate-move",          # a LOCATE moved to a free ball of the same bank
)
FLOW_OPERATORS = (
    "option-removed",       # one tool option and its argument dropped
    "relaxing-option-added",  # nextpnr told to accept failures
)
OPERATORS = RTL_OPERATORS + LPF_OPERATORS + FLOW_OPERATORS

IO_TYPE_SWAP = {"LVDS": "LVCMOS25", "LVCMOS33": "LVCMOS25", "LVCMOS25": "LVCMOS33"}
RELAXING_OPTIONS = ("--timing-allow-fail", "--lpf-allow-unconstrained", "--ignore-loops", "--no-tmdriv")

# Options that take no argument, so the next word is not removed with them.
FLAG_OPTIONS = {"--85k", "--compress", "-nowidelut", "--empty-blackboxes", "--check", "-q",
                "--out-of-context", "--selftest", "--table"}
# Verbosity and logging change no setting, and -p carries a whole script.
NOT_SETTINGS = {"-q", "-l", "-p", "-v", "--quiet", "--verbose", "--log"}


@dataclass
class Site:
    operator: str
    original: str       # fragment of the line, unique in it
    replacement: str


# SV TOKENS
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<literal>\d+\s*'[sS]?[dDhHbBoO]\s*[0-9a-fA-F_xXzZ?]+)
  | (?P<fill>'[01xXzZ])
  | (?P<number>\d+)
  | (?P<word>[A-Za-z_$][\w$]*)
  | (?P<op>===|!==|<<<|>>>|==|!=|<=|>=|&&|\|\||<<|>>|->|\+:|-:|::|\*\*|~&|~\||~\^|\^~|.)
""", re.VERBOSE)

DECLARATION_WORDS = {
    "logic", "wire", "reg", "bit", "byte", "int", "integer", "input", "output", "inout",
    "parameter", "localparam", "typedef", "import", "module", "endmodule", "package",
    "endpackage", "genvar", "function", "endfunction", "task", "endtask",
}
SKIP_WORDS = {"initial", "assert", "property", "final"}


def tokenize(code):
    return [(match.lastgroup, match.group()) for match in TOKEN.finditer(code)]


def make_site(operator, tokens, first, last, new_text):
    """Site that replaces tokens[first:last] by new_text, with enough context to be unique."""
    line = "".join(text for _, text in tokens)
    low, high = first, last
    grow_left = True
    while True:
        fragment = "".join(text for _, text in tokens[low:high])
        if fragment.strip() and line.count(fragment) == 1:
            break
        if low == 0 and high == len(tokens):
            return None
        if (grow_left and low > 0) or high == len(tokens):
            low -= 1
        else:
            high += 1
        grow_left = not grow_left
    before = "".join(text for _, text in tokens[low:first])
    after = "".join(text for _, text in tokens[last:high])
    return Site(operator, fragment, before + new_text + after)


# RTL LINES
def strip_comment(line):
    position = line.find("//")
    return line if position < 0 else line[:position]


def rtl_code_lines(text):
    """Yield (line number, line) for every line that may carry synthesized logic."""
    defined = {"SYNTHESIS", "__slang__"}
    conditions = []                     # (enclosing region active, branch taken, active)
    in_block = False
    in_header = False
    header_depth = 0
    in_typedef = False
    in_initial = False
    initial_depth = 0
    lines = text.splitlines()
    for number, line in enumerate(lines, 1):
        active = not conditions or conditions[-1][2]

        # PREPROCESSOR
        directive = re.match(r"\s*`(ifdef|ifndef|elsif|else|endif|define)\b\s*(\w*)", line)
        if directive:
            kind, name = directive.groups()
            if kind in ("ifdef", "ifndef"):
                hit = (name in defined) == (kind == "ifdef")
                conditions.append((active, hit, active and hit))
            elif kind == "elsif" and conditions:
                outer, taken, _ = conditions.pop()
                hit = not taken and name in defined
                conditions.append((outer, taken or hit, outer and hit))
            elif kind == "else" and conditions:
                outer, taken, _ = conditions.pop()
                conditions.append((outer, True, outer and not taken))
            elif kind == "endif" and conditions:
                conditions.pop()
            elif kind == "define" and active:
                defined.add(name)
            continue
        if not active:
            continue

        # COMMENTS
        code = line
        if in_block:
            if "*/" not in code:
                continue
            code = code.split("*/", 1)[1]
            in_block = False
        if "/*" in code:
            head, tail = code.split("/*", 1)
            if "*/" not in tail:
                in_block = True
            code = head
        code = re.sub(r"\(\*.*?\*\)", "", strip_comment(code))
        stripped = code.strip()
        if not stripped or stripped.startswith("`"):
            continue
        words = [text for kind, text in tokenize(stripped) if kind == "word"]
        first = words[0] if words else ""

        # HEADERS, TYPES AND INITIAL BLOCKS
        if first == "module" or in_header:
            if first == "module":
                in_header = True
                header_depth = 0
            header_depth += stripped.count("(") - stripped.count(")")
            if header_depth <= 0 and stripped.endswith(";"):
                in_header = False
            continue
        if first == "typedef" or in_typedef:
            in_typedef = not stripped.endswith(";")
            continue
        if first == "initial" or in_initial:
            if first == "initial":
                initial_depth = 0
            initial_depth += words.count("begin") - words.count("end")
            in_initial = initial_depth > 0 or not stripped.endswith(";")
            continue
        if first in DECLARATION_WORDS or first.endswith("_t") or first in SKIP_WORDS or "$" in stripped:
            continue

        # an elaboration or simulation check guards nothing in the netlist
        following = next((other.strip() for other in lines[number:] if other.strip()), "")
        if following.startswith("$"):
            continue
        yield number, line


def assignment_index(tokens):
    """Index of the assignment operator, the first = or <= outside any bracket."""
    depth = 0
    for index, (kind, text) in enumerate(tokens):
        if kind != "op":
            continue
        if text in ("(", "[", "{"):
            depth += 1
        elif text in (")", "]", "}"):
            depth -= 1
        elif depth == 0 and text in ("<=", "="):
            return index
    return None


def inside_square(tokens, index):
    depth = 0
    for kind, text in tokens[:index]:
        if kind != "op":
            continue
        if text == "[":
            depth += 1
        elif text == "]":
            depth -= 1
    return depth > 0


def previous_token(tokens, index):
    for position in range(index - 1, -1, -1):
        if tokens[position][0] != "space":
            return position
    return None


def next_token(tokens, index):
    for position in range(index + 1, len(tokens)):
        if tokens[position][0] != "space":
            return position
    return None


def literal_step(text):
    match = re.fullmatch(r"(\d+)\s*'([sS]?)([dDhHbBoO])\s*([0-9a-fA-F_]+)", text)
    if not match:
        return None
    width, signed, base, digits = match.groups()
    radix = {"d": 10, "h": 16, "b": 2, "o": 8}[base.lower()]
    value = int(digits.replace("_", ""), radix)
    limit = 1 << int(width)
    value = value + 1 if value + 1 < limit else value - 1
    if radix == 10:
        body = str(value)
    else:
        size = len(digits.replace("_", ""))
        body = format(value, {16: "x", 2: "b", 8: "o"}[radix]).zfill(size)
        if radix == 16 and digits.upper() == digits and not digits.isdigit():
            body = body.upper()
    return f"{width}'{signed}{base}{body}"


def rtl_sites(line):
    code = strip_comment(line)
    tokens = tokenize(code)
    if not tokens:
        return []
    assignment = assignment_index(tokens)
    sites = []

    # A bare constant assignment is a reset or default value, not logic.
    if assignment is not None:
        left = [token for token in tokens[:assignment] if token[0] != "space"]
        right = [token for token in tokens[assignment + 1:] if token[0] != "space"]
        if (right and right[-1][1] == ";" and len(right) == 2 and right[0][0] in ("literal", "fill", "number")
                and not any(text in ("if", "else", ":", "?") for _, text in left)):
            return []

    def add(operator, first, last, new_text):
        site = make_site(operator, tokens, first, last, new_text)
        if site is not None and site.original != site.replacement:
            sites.append(site)

    for index, (kind, text) in enumerate(tokens):
        if kind != "op" or index == assignment:
            continue
        if text in ("==", "!="):
            add("relational-eq", index, index + 1, "!=" if text == "==" else "==")
        elif text in ("<", "<=", ">", ">="):
            add("relational-order", index, index + 1, {"<": "<=", "<=": "<", ">": ">=", ">=": ">"}[text])
        elif text in ("&&", "||"):
            add("logical-swap", index, index + 1, "||" if text == "&&" else "&&")
        elif text in ("&", "|"):
            before = previous_token(tokens, index)
            if before is not None and (tokens[before][0] in ("word", "number", "literal", "fill")
                                       or tokens[before][1] in (")", "]", "}")):
                add("bitwise-swap", index, index + 1, "|" if text == "&" else "&")

    # condition inversion
    for index, (kind, text) in enumerate(tokens):
        if kind == "word" and text == "if":
            opening = next_token(tokens, index)
            if opening is None or tokens[opening][1] != "(":
                continue
            depth = 0
            for closing in range(opening, len(tokens)):
                if tokens[closing][1] == "(":
                    depth += 1
                elif tokens[closing][1] == ")":
                    depth -= 1
                    if depth == 0:
                        inner = "".join(t for _, t in tokens[opening + 1:closing])
                        add("condition-invert", opening, closing + 1, f"(!({inner}))")
                        break

    # constants
    for index, (kind, text) in enumerate(tokens):
        if kind == "literal" and not inside_square(tokens, index):
            stepped = literal_step(text)
            if stepped:
                add("constant-off-by-one", index, index + 1, stepped)
        elif kind == "number" and not inside_square(tokens, index):
            following = next_token(tokens, index)
            if following is not None and tokens[following][1] in ("'", "#"):
                continue
            add("constant-off-by-one", index, index + 1, str(int(text) + 1))

    # bit selects with constant indices
    for index, (kind, text) in enumerate(tokens):
        if text != "[" or kind != "op":
            continue
        closing = next((position for position in range(index + 1, len(tokens)) if tokens[position][1] == "]"), None)
        if closing is None:
            continue
        inner = [token for token in tokens[index + 1:closing] if token[0] != "space"]
        if len(inner) == 1 and inner[0][0] == "number":
            bit = int(inner[0][1])
            add("bit-select-shift", index, closing + 1, f"[{bit - 1 if bit > 0 else bit + 1}]")
        elif (len(inner) == 3 and inner[0][0] == "number" and inner[1][1] == ":"
              and inner[2][0] == "number" and int(inner[2][1]) > 0):
            add("bit-select-shift", index, closing + 1, f"[{int(inner[0][1]) - 1}:{int(inner[2][1]) - 1}]")

    # stuck-at-0 of a right-hand side that ends on this line
    if assignment is not None:
        end = len(tokens)
        while end > 0 and tokens[end - 1][0] == "space":
            end -= 1
        if end > assignment and tokens[end - 1][1] == ";":
            right = [token for token in tokens[assignment + 1:end - 1] if token[0] != "space"]
            constant = len(right) == 1 and right[0][0] in ("literal", "fill", "number")
            if right and not constant:
                add("stuck-at-0", assignment, end, f"{tokens[assignment][1]} '0;")
    return sites


# LPF LINES
LPF_STATEMENT = re.compile(r'^\s*(LOCATE|IOBUF|FREQUENCY|BLOCK|SYSCONFIG|INPUT_SETUP|CLOCK_TO_OUT|MULTICYCLE|MAXDELAY)\b.*;\s*(#.*)?$')


def lpf_code_lines(text):
    for number, line in enumerate(text.splitlines(), 1):
        if LPF_STATEMENT.match(line):
            yield number, line


def lpf_sites(line, free_balls=None):
    """free_balls maps a ball of this line to the free balls of its bank."""
    sites = []
    statement = line.split("#", 1)[0].rstrip()
    match = re.search(r"(FREQUENCY\s+(?:PORT|NET)\s+\"[^\"]+\"\s+)([\d.]+)(\s*MHZ)", statement)
    if match:
        value = float(match.group(2)) / 2
        text = f"{value:g}"
        sites.append(Site("frequency-change", match.group(0), match.group(1) + text + match.group(3)))
    sites.append(Site("constraint-removed", line, ""))
    match = re.search(r"IO_TYPE=(\w+)", statement)
    if match and match.group(1) in IO_TYPE_SWAP:
        sites.append(Site("io-type-change", match.group(0), f"IO_TYPE={IO_TYPE_SWAP[match.group(1)]}"))
    for match in re.finditer(r" (DIFFRESISTOR|PULLMODE|DRIVE|SLEWRATE)=\w+", statement):
        sites.append(Site("io-setting-removed", match.group(0), ""))
    match = re.search(r'SITE "(\w+)"', statement)
    if match and free_balls and free_balls.get(match.group(1)):
        sites.append(Site("locate-move", match.group(0), None))  # ball chosen by the draw
    return sites


# FLOW LINES
def shell_code_lines(text):
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        if not stripped or stripped.startswith("#") or stripped.startswith("set "):
            continue
        if re.search(r"(^|\s)-", stripped):
            yield number, line


def flow_sites(line):
    sites = []
    words = list(re.finditer(r'"[^"]*"|\S+', line.split(" #", 1)[0]))
    for index, match in enumerate(words):
        word = match.group().rstrip(";")
        if not re.fullmatch(r"--?[A-Za-z0-9][\w-]*", word) or word in NOT_SETTINGS:
            continue
        if index > 0 and words[index - 1].group() in ("-l", "-p"):
            continue
        start, end = match.start(), match.start() + len(word)
        if word not in FLAG_OPTIONS and index + 1 < len(words):
            argument = words[index + 1].group()
            if not argument.startswith("-") and argument != "\\":
                end = words[index + 1].end()
                if argument.endswith(";"):
                    end -= 1
        fragment = line[start:end]
        # take the blank before the option with it
        if start > 0 and line[start - 1] == " ":
            fragment = " " + fragment
        if line.count(fragment) == 1:
            sites.append(Site("option-removed", fragment, ""))
    match = re.search(r"nextpnr-ecp5\b", line)
    if match and line.count("nextpnr-ecp5") == 1:
        sites.append(Site("relaxing-option-added", "nextpnr-ecp5", None))  # option chosen by the draw
    return sites
