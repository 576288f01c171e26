# ============================================================================
# spare_options.py   Command-line options of the spare scripts
# ============================================================================

import argparse


def spare_parser(description):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--level", required=True)
    parser.add_argument("--plan", required=True, help="spare plan")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--groups", required=True, help="spare_groups.txt of the spare step")
    parser.add_argument("--eco", help="ECO file whose spares are in use")
    parser.add_argument("lefs", nargs="+", help="LEF files of the level")
    return parser
