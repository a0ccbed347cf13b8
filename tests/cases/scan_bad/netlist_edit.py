import re
import sys


def span(text, instance):
    pattern = re.compile(r"^ *\w+ +\\?" + re.escape(instance) + r" +\(", re.M)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        sys.exit(f"{instance}: {len(found)} instances in the netlist")
    start = found[0].start()
    return start, text.index(";", start) + 1


def pin(text, instance, name):
    start, end = span(text, instance)
    connection = re.search(r"\." + name + r"\((.*?)\)", text[start:end], flags=re.S)
    if not connection:
        sys.exit(f"{instance} has no pin {name}")
    return connection.group(1)


def connect(text, instance, name, net):
    start, end = span(text, instance)
    statement, count = re.subn(r"\." + name + r"\(.*?\)", lambda _: f".{name}({net})", text[start:end],
                               flags=re.S)
    if count != 1:
        sys.exit(f"{instance} has no pin {name}")
    return text[:start] + statement + text[end:]
