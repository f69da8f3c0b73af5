# The grade set-up sourced from the build folder again, as the committed SDC does.
EXPECT = "func.sdc sources build/flow/levanzo_e2ec/grade/grade.sdc"


def damage(mode, text):
    if mode != "func":
        return text
    return text.replace("# Grade set-up of grade/grade.sdc\n",
                        "# Grade set-up of grade/grade.sdc\nsource build/flow/levanzo_e2ec/grade/grade.sdc\n", 1)
