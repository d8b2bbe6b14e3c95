# -----------------------------------------------------------------------------
# hierarchy.py  Module queries on the flat database
# -----------------------------------------------------------------------------
def plain(name):
    return name.replace("\\", "")


class Hierarchy:
    """Module instance paths from hierarchy_map.py, queried by module name."""

    def __init__(self, path):
        self.module_at = {}
        for line in open(path):
            instance_path, module = line.split()
            self.module_at[instance_path] = module

    def modules_of(self, instance_name):
        """Base names of every module that encloses the instance, innermost last."""
        parts = plain(instance_name).split("/")[:-1]
        found = []
        for depth in range(1, len(parts) + 1):
            module = self.module_at.get("/".join(parts[:depth]))
            if module:
                found.append(module)
        return found

    def inside(self, instance_name, module):
        return module in self.modules_of(instance_name)

    def instances(self, block, module):
        return [inst for inst in block.getInsts() if self.inside(inst.getName(), module)]

    def paths(self, module):
        return sorted(path for path, base in self.module_at.items() if base == module)
