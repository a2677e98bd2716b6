"""A reStructuredText simple table, with its title line above."""


def write_table(out, title, header, lines):
    widths = [max(len(row[column]) for row in [header] + lines) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out.write(title + "\n\n")
    out.write(rule + "\n")
    out.write("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip() + "\n")
    out.write(rule + "\n")
    for row in lines:
        out.write("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")
    out.write(rule + "\n")
