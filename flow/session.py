from openroad import Design, Tech


# evalTclString ignores a Tcl error, so every command goes through run(), which raises it.
class Session:

    def __init__(self):
        self.tech = Tech()
        self.design = Design(self.tech)

    def run(self, command):
        status = self.design.evalTclString(f"catch {{{command}}} ::flow_message")
        if status != "0":
            raise RuntimeError(f"{command}: {self.design.evalTclString('set ::flow_message')}")
        return self.design.evalTclString("set ::flow_message")

    @property
    def block(self):
        return self.design.getBlock()

    @property
    def db(self):
        return self.design.getDb()
