import re


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    @property
    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise LibertyError(f"unreadable text at character {position}")
        position = match.end()
        token = match.group()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token
    if position != len(text):
        raise LibertyError(f"unreadable text at character {position}")


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse(text):
    stream = list(tokens(text))
    index = 0

    def expect(token):
        nonlocal index
        if index >= len(stream) or stream[index] != token:
            found = stream[index] if index < len(stream) else "the end"
            raise LibertyError(f"expected '{token}' at token {index}, found '{found}'")
        index += 1

    def statement(parent):
        nonlocal index
        name = stream[index]
        index += 1
        if stream[index] == ":":
            index += 1
            value = []
            while index < len(stream) and stream[index] not in (";", "}"):
                value.append(unquote(stream[index]))
                index += 1
            if index < len(stream) and stream[index] == ";":
                index += 1
            parent.attributes[name] = " ".join(value)
            return
        expect("(")
        args = []
        while stream[index] != ")":
            if stream[index] != ",":
                args.append(unquote(stream[index]))
            index += 1
        expect(")")
        if index < len(stream) and stream[index] == "{":
            index += 1
            group = Group(name, args)
            while stream[index] != "}":
                statement(group)
            index += 1
            parent.groups.append(group)
        else:
            if index < len(stream) and stream[index] == ";":
                index += 1
            parent.complex.setdefault(name, []).append(args)

    root = Group("file", [])
    try:
        while index < len(stream):
            statement(root)
    except IndexError:
        raise LibertyError("the file ends inside a group")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise LibertyError(f"{len(libraries)} library groups, expected one")
    return libraries[0]


def read(path):
    with open(path) as file:
        return parse(file.read())


def numbers(text):
    return [float(value) for value in text.replace(" ", "").split(",") if value != ""]


def table(library, group):
    """Axes and values of a timing table, with the axes of its template where the table has none."""
    templates = {template.name: template for template in library.children("lu_table_template")}
    template = templates.get(group.name)
    axes = []
    for number in (1, 2):
        key = f"index_{number}"
        if key in group.complex:
            axes.append(numbers(group.complex[key][0][0]))
        elif template is not None and key in template.complex:
            axes.append(numbers(template.complex[key][0][0]))
    variables = [template.attributes.get(f"variable_{number}") for number in (1, 2)] if template else []
    rows = [numbers(row) for row in group.complex["values"][0]]
    return axes, variables, rows
