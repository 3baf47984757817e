import difflib
import os
import re
import subprocess

OPERATORS = ("invert_condition", "off_by_one", "swap_operands", "drop_term", "constraint_setting")
LOGIC_OPERATORS = OPERATORS[:4]
STATUSES = ("active", "equivalent", "removed")
COLUMNS = ("id", "status", "operator", "file", "line", "anchor", "context", "site", "from", "to", "check", "note")

FLOW_FILES = re.compile(r"(^|/)(Makefile|[^/]*\.mk|[^/]*\.sh)$")


# TOKENS

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<number>(?:\d[\d_]*\s*)?'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ?_]+|\d[\d_]*(?:\.\d+)?|'[01xXzZ](?![\w']))
  | (?P<ident>[A-Za-z_][A-Za-z0-9_$]*|\$[A-Za-z_]\w*|\\\S+)
  | (?P<op><<<|>>>|===|!==|<<=|>>=|\+:|-:|::|==|!=|<=|>=|&&|\|\||<<|>>|\*\*|\+\+|--|\+=|-=|->|~&|~\||~\^|\^~|.)
""", re.X)


PYTHON_STRING = re.compile(r"""[rRbBfFuU]{0,2}(?:'(?:[^'\\]|\\.)*'|"(?:[^"\\]|\\.)*")""")
LOGIC_FILES = (".sv", ".v", ".svh", ".py")


def code_part(text, path):
    if path.endswith((".sv", ".v", ".svh")):
        text = re.sub(r"/\*.*?\*/", lambda m: " " * len(m.group(0)), text)
        cut = text.find("//")
    elif path.endswith(".py"):
        # Strings are blanked, so no site falls inside a message or a pattern.
        text = PYTHON_STRING.sub(lambda m: " " * len(m.group(0)), text)
        cut = text.find("#")
    else:
        cut = text.find("#")
    return text if cut < 0 else text[:cut]


def tokenize(code):
    tokens = []
    for match in TOKEN.finditer(code):
        if match.lastgroup != "space":
            tokens.append((match.lastgroup, match.group(0), match.start(), match.end()))
    return tokens


def normalize(text):
    return " ".join(text.split())


# EXPRESSION SPANS

OPENERS = {"(": ")", "[": "]", "{": "}"}
CLOSERS = {v: k for k, v in OPENERS.items()}


def match_forward(tokens, i):
    depth = 0
    for j in range(i, len(tokens)):
        text = tokens[j][1]
        if text in OPENERS:
            depth += 1
        elif text in CLOSERS:
            depth -= 1
            if depth == 0:
                return j
    return None


def match_backward(tokens, i):
    depth = 0
    for j in range(i, -1, -1):
        text = tokens[j][1]
        if text in CLOSERS:
            depth += 1
        elif text in OPENERS:
            depth -= 1
            if depth == 0:
                return j
    return None


def primary_forward(tokens, i):
    """Index of the last token of the operand that starts at i, or None."""
    while i < len(tokens) and tokens[i][1] in ("~", "!"):
        i += 1
    if i >= len(tokens):
        return None
    kind, text = tokens[i][0], tokens[i][1]
    if kind in ("ident", "number"):
        end = i
        while end + 2 < len(tokens) and tokens[end + 1][1] == "::" and tokens[end + 2][0] == "ident":
            end += 2
    elif text in ("(", "{"):
        end = match_forward(tokens, i)
        if end is None:
            return None
    else:
        return None
    while end + 1 < len(tokens):
        if tokens[end + 1][1] == "[":
            close = match_forward(tokens, end + 1)
            if close is None:
                return None
            end = close
        elif tokens[end + 1][1] == "." and end + 2 < len(tokens) and tokens[end + 2][0] == "ident":
            end += 2
        else:
            break
    return end


def primary_backward(tokens, i):
    """Index of the first token of the operand that ends at i, or None."""
    start = i
    while start >= 0 and tokens[start][1] == "]":
        start = match_backward(tokens, start)
        if start is None:
            return None
        start -= 1
    if start < 0:
        return None
    kind, text = tokens[start][0], tokens[start][1]
    if kind in ("ident", "number"):
        while start >= 2 and tokens[start - 1][1] in ("::", ".") and tokens[start - 2][0] == "ident":
            start -= 2
    elif text in (")", "}"):
        start = match_backward(tokens, start)
        if start is None or (start > 0 and tokens[start - 1][0] == "ident" and tokens[start][1] == "("):
            return None
    else:
        return None
    return start


def ends_operand(token):
    return token[0] in ("ident", "number") or token[1] in (")", "]", "}")


def paren_depth(tokens, i):
    depth = 0
    for j in range(i):
        if tokens[j][1] in ("(", "["):
            depth += 1
        elif tokens[j][1] in (")", "]"):
            depth -= 1
    return depth


# SITES
# A site is (start, end, from_text, replacement) in line coordinates.

INVERSE = {"==": "!=", "!=": "==", "<": ">=", ">=": "<", ">": "<=", "<=": ">"}


def sites_invert_condition(code):
    tokens = tokenize(code)
    sites = []
    for i, (kind, text, start, end) in enumerate(tokens):
        if text in ("if", "while") and i + 1 < len(tokens) and tokens[i + 1][1] == "(":
            close = match_forward(tokens, i + 1)
            if close is not None:
                inner = code[tokens[i + 1][3]:tokens[close][2]]
                sites.append((tokens[i + 1][2], tokens[close][3], "(" + inner + ")", "(!(" + inner + "))"))
        elif text in INVERSE and kind == "op":
            if text == "<=" and paren_depth(tokens, i) == 0:
                continue
            if i > 0 and ends_operand(tokens[i - 1]):
                sites.append((start, end, text, INVERSE[text]))
        elif text == "!" and i + 1 < len(tokens) and tokens[i + 1][1] != "=":
            sites.append((start, end, "!", ""))
    return sites


def bump_number(text):
    plain = text.replace("_", "").replace(" ", "")
    if "'" not in plain:
        if "." in plain:
            return None
        return str(int(plain) + 1)
    size, _, rest = plain.partition("'")
    signed = rest[:1] in ("s", "S")
    if signed:
        rest = rest[1:]
    if not rest or rest[0] not in "bBoOdDhH" or re.search(r"[xXzZ?]", rest[1:]) or not rest[1:]:
        return None
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = rest[1:]
    value = int(digits, base) + 1
    if size and value >= (1 << int(size)):
        value -= 2
    if value < 0:
        return None
    body = {2: format(value, "b"), 8: format(value, "o"), 10: str(value), 16: format(value, "X")}[base]
    if base != 10:
        body = body.zfill(len(digits))
    return size + "'" + ("s" if signed else "") + rest[0] + body


def sites_off_by_one(code):
    sites = []
    for kind, text, start, end in tokenize(code):
        if kind == "number":
            bumped = bump_number(text)
            if bumped is not None:
                sites.append((start, end, text, bumped))
    return sites


SWAP_OPS = ("-", "<<", ">>", "<<<", ">>>", "/", "%")
DROP_OPS = ("+", "-", "&", "|", "^", "&&", "||")


def sites_swap_operands(code):
    tokens = tokenize(code)
    sites = []
    for i, (kind, text, start, end) in enumerate(tokens):
        if kind == "op" and text in SWAP_OPS and i > 0 and ends_operand(tokens[i - 1]):
            left = primary_backward(tokens, i - 1)
            right_end = primary_forward(tokens, i + 1)
            if left is None or right_end is None:
                continue
            a = code[tokens[left][2]:tokens[i - 1][3]]
            b = code[tokens[i + 1][2]:tokens[right_end][3]]
            if normalize(a) == normalize(b):
                continue
            span = code[tokens[left][2]:tokens[right_end][3]]
            sites.append((tokens[left][2], tokens[right_end][3], span, b + " " + text + " " + a))
        elif text == "{" and (i == 0 or tokens[i - 1][1] != "'"):
            close = match_forward(tokens, i)
            if close is None:
                continue
            parts, depth, mark = [], 0, i + 1
            for j in range(i + 1, close):
                if tokens[j][1] in OPENERS:
                    depth += 1
                elif tokens[j][1] in CLOSERS:
                    depth -= 1
                elif tokens[j][1] == "," and depth == 0:
                    parts.append((mark, j - 1))
                    mark = j + 1
            parts.append((mark, close - 1))
            if len(parts) != 2 or any(b < a for a, b in parts):
                continue
            texts = [code[tokens[a][2]:tokens[b][3]] for a, b in parts]
            if normalize(texts[0]) == normalize(texts[1]):
                continue
            span = code[start:tokens[close][3]]
            sites.append((start, tokens[close][3], span, "{" + texts[1] + ", " + texts[0] + "}"))
        elif text == "?":
            first_end = primary_forward(tokens, i + 1)
            if first_end is None or first_end + 2 >= len(tokens) or tokens[first_end + 1][1] != ":":
                continue
            second_end = primary_forward(tokens, first_end + 2)
            if second_end is None or (second_end + 1 < len(tokens) and tokens[second_end + 1][1] not in (";", ")", ",", "}")):
                continue
            a = code[tokens[i + 1][2]:tokens[first_end][3]]
            b = code[tokens[first_end + 2][2]:tokens[second_end][3]]
            if normalize(a) == normalize(b):
                continue
            span = code[tokens[i + 1][2]:tokens[second_end][3]]
            sites.append((tokens[i + 1][2], tokens[second_end][3], span, b + " : " + a))
    return sites


def sites_drop_term(code):
    tokens = tokenize(code)
    sites = []
    for i, (kind, text, start, end) in enumerate(tokens):
        if kind == "op" and text in DROP_OPS and i > 0 and ends_operand(tokens[i - 1]):
            right_end = primary_forward(tokens, i + 1)
            if right_end is None:
                continue
            span = code[start:tokens[right_end][3]]
            sites.append((tokens[i - 1][3], tokens[right_end][3], span, ""))
    return sites


IO_SWAP = {"LVCMOS25": "LVCMOS33", "LVCMOS33": "LVCMOS25", "LVCMOS18": "LVCMOS25"}
FLOW_SWAP = {"--85k": "--45k", "--um5g-85k": "--um5g-45k", "CABGA554": "CABGA381"}


def sites_constraint_setting(code, path, other_sites=()):
    sites = []
    if path.endswith(".lpf"):
        for match in re.finditer(r"IO_TYPE\s*=\s*(\w+)", code):
            if match.group(1) in IO_SWAP:
                sites.append((match.start(1), match.end(1), match.group(1), IO_SWAP[match.group(1)]))
        for match in re.finditer(r"\bSITE\s+\"([^\"]+)\"", code):
            for other in other_sites:
                if other != match.group(1):
                    sites.append((match.start(1), match.end(1), match.group(1), other))
                    break
        for match in re.finditer(r"\bFREQUENCY\b.*?([\d.]+)\s*MHZ", code, re.I):
            value = float(match.group(1))
            sites.append((match.start(1), match.end(1), match.group(1), format(value * 2, "g")))
    elif FLOW_FILES.search(path):
        for match in re.finditer(r"--speed[ =](\d)", code):
            speed = match.group(1)
            sites.append((match.start(1), match.end(1), speed, "8" if speed != "8" else "6"))
        for match in re.finditer(r"--um5g-85k|--85k|CABGA554", code):
            sites.append((match.start(), match.end(), match.group(0), FLOW_SWAP[match.group(0)]))
        for match in re.finditer(r"--freq[ =]([\d.]+)", code):
            value = float(match.group(1))
            sites.append((match.start(1), match.end(1), match.group(1), format(value / 2, "g")))
    return sites


def sites(operator, line, path, other_sites=()):
    code = code_part(line, path)
    if operator == "constraint_setting":
        return sites_constraint_setting(code, path, other_sites)
    if not path.endswith(LOGIC_FILES):
        return []
    return {
        "invert_condition": sites_invert_condition,
        "off_by_one": sites_off_by_one,
        "swap_operands": sites_swap_operands,
        "drop_term": sites_drop_term,
    }[operator](code)


def lpf_sites(lines):
    found = []
    for line in lines:
        match = re.search(r"\bSITE\s+\"([^\"]+)\"", code_part(line, "x.lpf"))
        if match:
            found.append(match.group(1))
    return found


def apply_site(line, site, replacement=None):
    start, end, _, default = site
    return line[:start] + (default if replacement is None else replacement) + line[end:]


# TREE

def git_toplevel(root):
    try:
        out = subprocess.run(["git", "-C", root, "rev-parse", "--show-toplevel"],
                             check=True, capture_output=True).stdout.decode().strip()
    except (OSError, subprocess.CalledProcessError):
        return None
    return os.path.realpath(out)


def repo_files(root):
    # git lists the files only where root is the top of its own work tree. A scratch copy
    # under an ignored build folder of the checkout would otherwise list as empty.
    if git_toplevel(root) == os.path.realpath(root):
        out = subprocess.run(["git", "-C", root, "ls-files", "-z", "--cached", "--others", "--exclude-standard"],
                             check=True, capture_output=True).stdout.decode()
        files = [f for f in out.split("\0") if f]
    else:
        files = []
        for base, dirs, names in os.walk(root):
            dirs[:] = [d for d in dirs if d not in (".git", "build")]
            for name in names:
                files.append(os.path.relpath(os.path.join(base, name), root))
    return sorted(f for f in files if os.path.isfile(os.path.join(root, f)))


def read_lines(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        return handle.read().split("\n")


def context_of(lines, index, path):
    for j in range(index - 1, -1, -1):
        if normalize(code_part(lines[j], path)):
            return normalize(lines[j])
    return ""


# TABLE

def escape(text):
    return text.replace("\\", "\\\\").replace("\t", "\\t")


def unescape(text):
    return re.sub(r"\\(.)", lambda m: "\t" if m.group(1) == "t" else m.group(1), text)


def read_table(path):
    rows, errors = [], []
    if not os.path.exists(path):
        return rows, ["table %s is missing" % path]
    for number, raw in enumerate(read_lines(path), 1):
        if not raw.strip() or raw.startswith("#"):
            continue
        fields = raw.split("\t")
        if fields[0] == "id":
            if tuple(fields) != COLUMNS:
                errors.append("%s:%d: header does not match %s" % (path, number, ",".join(COLUMNS)))
            continue
        if len(fields) != len(COLUMNS):
            errors.append("%s:%d: %d fields, expected %d" % (path, number, len(fields), len(COLUMNS)))
            continue
        row = dict(zip(COLUMNS, (unescape(f) for f in fields)))
        row["table_line"] = number
        if row["status"] not in STATUSES:
            errors.append("%s:%d: unknown status %r" % (path, number, row["status"]))
        if row["operator"] not in OPERATORS:
            errors.append("%s:%d: unknown operator %r" % (path, number, row["operator"]))
        if not row["site"].isdigit() or not row["line"].isdigit():
            errors.append("%s:%d: site and line must be numbers" % (path, number))
        rows.append(row)
    ids = [r["id"] for r in rows]
    for duplicate in sorted(set(i for i in ids if ids.count(i) > 1)):
        errors.append("%s: id %s is used twice" % (path, duplicate))
    return rows, errors


def format_row(row):
    return "\t".join(escape(str(row[c])) for c in COLUMNS)


# LOCATING A ROW

SIMILARITY = 0.75


def locate(row, root, files):
    """Find the row's line in the tree. Returns (file, index, how) or raises LookupError."""
    anchor, context = row["anchor"], row["context"]
    hint = int(row["line"]) - 1
    extension = os.path.splitext(row["file"])[1]
    if row["file"].endswith(".lpf") or FLOW_FILES.search(row["file"]):
        same_kind = [f for f in files if f != row["file"] and
                     (f.endswith(".lpf") if row["file"].endswith(".lpf") else FLOW_FILES.search(f))]
    else:
        same_kind = [f for f in files if os.path.splitext(f)[1] == extension and f != row["file"]]
    same_kind = [f for f in same_kind if not f.startswith("scripts/faults/")]
    named = [row["file"]] if row["file"] in files else []

    for pass_files, how in ((named, "exact"), (same_kind, "file renamed")):
        hits = []
        for path in pass_files:
            lines = read_lines(os.path.join(root, path))
            for index, line in enumerate(lines):
                if normalize(line) == anchor:
                    hits.append((path, index, lines))
        if len(hits) > 1:
            with_context = [h for h in hits if context_of(h[2], h[1], h[0]) == context]
            if with_context:
                hits = with_context
        if len(hits) > 1:
            hits.sort(key=lambda h: abs(h[1] - hint))
            if abs(hits[0][1] - hint) == abs(hits[1][1] - hint):
                raise LookupError("line matches %d places equally well" % len(hits))
        if hits:
            path, index, _ = hits[0]
            if how == "exact" and index != hint:
                how = "moved"
            return path, index, how

    for pass_files, how in ((named, "rewritten"), (same_kind, "file renamed and rewritten")):
        scored = []
        for path in pass_files:
            lines = read_lines(os.path.join(root, path))
            for index, line in enumerate(lines):
                text = normalize(line)
                if not text:
                    continue
                similarity = difflib.SequenceMatcher(None, anchor, text).ratio()
                if similarity < SIMILARITY:
                    continue
                score = similarity
                if context:
                    score += 0.1 * difflib.SequenceMatcher(None, context, context_of(lines, index, path)).ratio()
                scored.append((score, similarity, path, index))
        scored.sort(reverse=True)
        if scored:
            if len(scored) > 1 and scored[0][0] - scored[1][0] < 0.01:
                raise LookupError("rewritten line is ambiguous between %s:%d and %s:%d"
                                  % (scored[0][2], scored[0][3] + 1, scored[1][2], scored[1][3] + 1))
            _, similarity, path, index = scored[0]
            return path, index, "%s, similarity %.2f" % (how, similarity)
    raise LookupError("line not found in %s or any file of its kind" % row["file"])


def mutate(row, root, files):
    """Return (file, index, old line, new line, how) for the row in the tree at root."""
    path, index, how = locate(row, root, files)
    lines = read_lines(os.path.join(root, path))
    line = lines[index]
    others = lpf_sites(lines) if path.endswith(".lpf") else ()
    found = sites(row["operator"], line, path, others)
    wanted = normalize(row["from"])
    same = [k for k, s in enumerate(found) if normalize(s[2]) == wanted]
    recorded = int(row["site"])
    if same:
        choice = min(same, key=lambda k: abs(k - recorded))
    elif recorded < len(found):
        choice = recorded
        how += ", operand text changed"
    else:
        raise LookupError("%s:%d no longer has site %d of %s" % (path, index + 1, recorded, row["operator"]))
    site = found[choice]
    replacement = row["to"] if row["operator"] == "constraint_setting" and normalize(site[2]) == wanted else None
    new = apply_site(line, site, replacement)
    if normalize(new) == normalize(line):
        raise LookupError("%s:%d the mutation leaves the line unchanged" % (path, index + 1))
    return path, index, line, new, how
