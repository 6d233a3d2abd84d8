import sys

source, target, old_name, new_name = sys.argv[1:]
renamed = 0
with open(source) as table, open(target, "w") as copy:
    for row in table:
        fields = row.split("\t")
        if fields[0] == old_name:
            fields[0] = new_name
            renamed += 1
        copy.write("\t".join(fields))
if renamed != 1:
    sys.exit(f"power_rename_row: {old_name} found {renamed} times in {source}")
print(f"power_rename_row: {old_name} renamed {new_name} in {target}")
