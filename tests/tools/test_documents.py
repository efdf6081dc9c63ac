"""Every document parses as reStructuredText without a warning."""

import io
from pathlib import Path

import docutils.core
import pytest

ROOT = Path(__file__).resolve().parents[2]
DOCUMENTS = sorted((ROOT / "doc").glob("*.rst"))


def problems(text):
    stream = io.StringIO()
    docutils.core.publish_doctree(text, settings_overrides={"warning_stream": stream, "report_level": 2})
    return stream.getvalue().strip()


def test_documents_exist():
    assert len(DOCUMENTS) >= 10


@pytest.mark.parametrize("document", DOCUMENTS, ids=lambda path: path.name)
def test_document_parses(document):
    assert problems(document.read_text()) == ""


def test_a_malformed_table_is_reported():
    table = "=== ===\nA   B\n=== ===\nlonger text here\n=== ===\n"
    assert "Malformed table" in problems(table)
