import re

from common import Failure, need

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\[ \t]*\r?\n|"(?:[^"\\\n]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+|(.)', re.S)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text, path):
    found = []
    for match in TOKEN.finditer(text):
        if match[1] is not None:
            line = text.count("\n", 0, match.start()) + 1
            raise Failure(f"{path}:{line}: '{match[1]}' not understood")
        token = match[0]
        if token.isspace() or token.startswith("/*") or token.startswith("\\"):
            continue
        found.append(token)
    return found


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


# groups, simple attributes (name : value;) and complex attributes (name (values);), the last without their values
def read(path):
    words = tokens(need(path).read_text(errors="replace"), path)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(words):
            raise Failure(f"{path} ends inside a group")
        word = words[position]
        if expected is not None and word != expected:
            raise Failure(f"{path}: '{expected}' expected after '{' '.join(words[max(0, position - 4):position])}', "
                          f"found '{word}'")
        position += 1
        return word

    def body(group):
        while True:
            name = take()
            if name == "}":
                return group
            if take() == ":":
                group.attributes[name] = unquote(take())
                if position < len(words) and words[position] == ";":
                    take()
                continue
            position_before = position - 1
            if words[position_before] != "(":
                raise Failure(f"{path}: ':' or '(' expected after '{name}', found '{words[position_before]}'")
            values = []
            while (word := take()) != ")":
                if word != ",":
                    values.append(unquote(word))
            if position < len(words) and words[position] == "{":
                take()
                group.groups.append(body(Group(name, values)))
            elif position < len(words) and words[position] == ";":
                take()

    if not words or words[0] != "library":
        raise Failure(f"{path} does not begin with a library group")
    take()
    take("(")
    names = []
    while (word := take()) != ")":
        if word != ",":
            names.append(unquote(word))
    take("{")
    library = body(Group("library", names))
    if position != len(words):
        raise Failure(f"{path} goes on after the end of its library group")
    return library


# every pin group of a cell, those inside bus and bundle groups included
def pins(cell):
    found = []
    for group in cell.groups:
        if group.kind == "pin":
            found.append(group)
        elif group.kind in ("bus", "bundle"):
            found += pins(group)
    return found
