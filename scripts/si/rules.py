import re
from collections import defaultdict
from functools import lru_cache

from layout import read_text
from liberty import CannotRun

CONTEXT = re.compile(r"Metal (\d+) ((?:OVER|UNDER) \d+(?: UNDER \d+)?)$")


class LateralRules:
    """The over and under tables of an OpenRCX rules file: for each spacing to the neighbour,
    the coupling term and the ground (fringe) term of one side of a wire, in pF/um."""

    def __init__(self, path, layer_names):
        self.path = path
        self.tables = defaultdict(list)
        text = read_text(path)
        count = re.search(r"^LayerCount (\d+)", text, re.M)
        if not count or int(count.group(1)) != len(layer_names):
            raise CannotRun(f"{path}: the rules' layer count is not that of the {len(layer_names)} routing layers "
                            f"of the LEF ({' '.join(layer_names)})")
        context = None
        rows = None
        expected = 0
        for number, line in enumerate(text.splitlines(), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "DensityModel" and words[1:] != ["0"]:
                break
            if words[0] == "Metal":
                match = CONTEXT.match(line.strip())
                context = (layer_names[int(match.group(1)) - 1], match.group(2)) if match else None
                continue
            if words[0] == "DIST" and context is not None:
                if len(words) != 5 or words[1] != "count" or words[3] != "width":
                    raise CannotRun(f"{path}:{number}: distance table not understood: {line.strip()}")
                expected = int(words[2])
                rows = []
                self.tables[context[0]].append((context[1], float(words[4]), rows))
                continue
            if words[0] == "END" and rows is not None:
                if len(rows) != expected or not rows:
                    raise CannotRun(f"{path}:{number}: {len(rows)} rows where the table gives {expected}")
                rows.sort()
                rows = None
                continue
            if rows is not None:
                if len(words) != 4:
                    raise CannotRun(f"{path}:{number}: a distance row of {len(words)} values: {line.strip()}")
                spacing, coupling, ground, _ = (float(word) for word in words)
                rows.append((spacing, coupling, ground))
        missing = [name for name in layer_names if name not in self.tables]
        if missing:
            raise CannotRun(f"{path}: no over or under tables for {' '.join(missing)}")

    @lru_cache(maxsize=None)
    def beyond(self, layer, width, spacing):
        """Lateral capacitance per um that the extraction puts to ground when the nearest wire
        on one side lies SPACING away: the ground term there less that at the table's widest
        spacing, wherever the table gives no coupling term. The largest over the contexts above
        and below, since the check does not know which one the extraction took."""
        widths = {}
        for context, table_width, rows in self.tables[layer]:
            best = widths.get(context)
            if best is None or abs(table_width - width) < abs(best[0] - width):
                widths[context] = (table_width, rows)
        largest = 0.0
        for _, rows in widths.values():
            if spacing < rows[0][0] or spacing >= rows[-1][0]:
                continue
            for low, high in zip(rows, rows[1:]):
                if low[0] <= spacing <= high[0]:
                    share = (spacing - low[0]) / (high[0] - low[0]) if high[0] > low[0] else 0.0
                    coupling = low[1] + share * (high[1] - low[1])
                    ground = low[2] + share * (high[2] - low[2])
                    break
            if coupling > 0:
                continue
            largest = max(largest, ground - rows[-1][2])
        return largest

    def widest(self, layer):
        """The widest spacing of the layer's tables, beyond which the rules add nothing."""
        return max(rows[-1][0] for _, _, rows in self.tables[layer])

    def coupled_up_to(self, layer):
        """The widest spacing at which any table of the layer still gives a coupling term."""
        return max(max((row[0] for row in rows if row[1] > 0), default=0.0) for _, _, rows in self.tables[layer])
