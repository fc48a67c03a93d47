import re
import sys


def main():
    port, source, target = sys.argv[1:4]
    text = open(source).read()
    header_end = text.index(");")
    header = text[:header_end]
    body = text[header_end:]
    names = re.compile(r"(\(|,)\s*" + re.escape(port) + r"\s*(?=,|$)")
    new_header, count = names.subn(lambda match: match.group(1) if match.group(1) == "(" else "", header, count=1)
    if count != 1:
        sys.exit(f"port {port} not found in the module header of {source}")
    new_header = new_header.replace("(,", "(")
    declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", re.MULTILINE)
    new_body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", body, count=1)
    if count != 1:
        sys.exit(f"output declaration of {port} not found in {source}")
    open(target, "w").write(new_header + new_body)


main()
