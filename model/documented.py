import re
from pathlib import Path

INTERFACE = Path(__file__).resolve().parent.parent / "doc" / "interface.rst"
REGISTER_HEADER = ["Address", "Name", "Acc", "Content"]


class DocumentError(Exception):
    pass


def tables(text):
    """Rows of every table in a reStructuredText document, each row a list of cell texts."""
    import docutils.core
    from docutils import nodes

    tree = docutils.core.publish_doctree(text, settings_overrides={"report_level": 5})
    result = []
    for table in tree.findall(nodes.table):
        rows = [[entry.astext() for entry in row.findall(nodes.entry)] for row in table.findall(nodes.row)]
        result.append(rows)
    return result


def register_value(name, path=INTERFACE):
    """The fixed value of a read-only register from the register map of the interface document."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise DocumentError(f"cannot read the interface document: {error}")
    maps = [rows for rows in tables(text) if rows and rows[0] == REGISTER_HEADER]
    if len(maps) != 1:
        raise DocumentError(f"{Path(path).name}: {len(maps)} register tables, expected one with columns {REGISTER_HEADER}")
    rows = [row for row in maps[0][1:] if len(row) == 4 and row[1] == name]
    if len(rows) != 1:
        raise DocumentError(f"{Path(path).name}: {len(rows)} rows for {name} in the register table, expected one")
    address, _, access, content = rows[0]
    values = re.findall(r"\b0x[0-9A-Fa-f]{8}\b", content)
    if access != "RO" or len(values) != 1:
        raise DocumentError(f"{Path(path).name}: {name} at {address} reads '{content}' ({access}), not one "
                            f"fixed 32-bit value")
    return int(values[0], 16)
