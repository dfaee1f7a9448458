"""Prints the design description of the patched copy with its paths taken from the project's root."""
import json
import os
import sys

copy = sys.argv[1]
design = json.load(open(os.path.join(copy, 'design.json')))
design['files'] = [os.path.join(copy, path) for path in design['files']]
design['inc'] = [os.path.join(copy, path) for path in design['inc']]
design['bench']['files'] = [os.path.join(copy, path) for path in design['bench']['files']]
design['bench']['inc'] = [os.path.join(copy, path) for path in design['bench']['inc']]
json.dump(design, sys.stdout, indent=2)
print()
