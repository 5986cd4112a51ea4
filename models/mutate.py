import sys
from pathlib import Path

MUTANTS = {
    "pipeline_bank": (
        "pipeline.m",
        "      conflict := announced.valid & announced.word = candidate_word;\n",
        "      conflict := false;\n",
        "read meets write in a bank",
    ),
    "pipeline_free_word63": (
        "pipeline.m",
        "    remaining := (cursor_active & cursor_slot = issue.slot) | (blocked.valid & blocked.slot = issue.slot);\n",
        "    remaining := issue.word != WORDS-1;\n",
        "invariant \"slot in use until its reads are issued\" failed",
    ),
    "pipeline_skip_one_credit": (
        "pipeline.m",
        "        if following_ok & free_credits >= 2 then\n",
        "        if following_ok & free_credits >= 1 then\n",
        "queue entry reserved twice",
    ),
    "pipeline_ready_gated": (
        "pipeline.m",
        "  if blocked.valid then\n    conflict",
        "  if !ready & queue_count > 0 then\n  elsif blocked.valid then\n    conflict",
        "skipped read blocked again",
    ),
    "pipeline_ready_only": (
        "pipeline.m",
        "    if have & free_credits >= 1 then\n",
        "    if have & free_credits >= 1 & ready then\n",
        "liveness property \"buffer drains\" violated",
    ),
    "pipeline_drop_keeps_write": (
        "pipeline.m",
        "      release_slot(s);\n      clear_write(write_register);\n",
        "      release_slot(s);\n",
        "slot written by a record that does not own it",
    ),
    "pipeline_drop_complete": (
        "pipeline.m",
        "    if packer_open & packer_has_slot then\n",
        "    if write_register.valid | (packer_open & packer_has_slot) then\n",
        "complete record dropped",
    ),
    "pipeline_end_late_rec_en": (
        "pipeline.m",
        "  if !rec_en_now then\n",
        "  if !rec_en_now & !(rec_en & packer_open & packer_has_slot & go & packer_word = WORDS-1) then\n",
        "dropped record commits",
    ),
    "pipeline_idle_committed": (
        "pipeline.m",
        "  return !rec_en & !packer_open & (forall s: Slot do !used[s] endforall) & queue_count = 0\n",
        "  return !rec_en & !packer_open & committed = 0 & queue_count = 0\n",
        "window opened over a live slot",
    ),
    "messages_free_word63": (
        "messages.m",
        "  m.last := !((cursor.valid & cursor.slot = s) | (blocked.valid & blocked.slot = s));\n",
        "  m.last := (w = WORDS-1);\n",
        "slot granted before its reads are done",
    ),
    "messages_reopen_before_drop": (
        "messages.m",
        "    send(packer_to_xbar, m);\n    packer := P_ABORT;\n",
        "    send(packer_to_xbar, m);\n    packer := P_IDLE;\n",
        "unexpected",
    ),
}


def main():
    if len(sys.argv) == 2 and sys.argv[1] == "list":
        print(" ".join(MUTANTS))
        return
    name, source_dir, out_dir = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
    model, old, new, expected = MUTANTS[name]
    text = (source_dir / model).read_text()
    if text.count(old) != 1:
        sys.exit(f"{name}: mutation point found {text.count(old)} times in {model}")
    out_dir.mkdir(parents=True, exist_ok=True)
    (out_dir / f"{name}.m").write_text(text.replace(old, new))
    (out_dir / f"{name}.expect").write_text(expected + "\n")


if __name__ == "__main__":
    main()
